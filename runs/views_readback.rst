Views read back
===============

The hand-off views of the layout of commit aa8e1b3 were read back into the open tools, to see
that they link, that they carry the pins and outline of the layout, and that the timing model of
each port agrees with the block's own timing and with the port budgets of the functional
constraints.

The views were written by the views rule of the Makefile, for the A-step from the final layout
under the functional constraints, and for the B-step as ``make views-b`` runs it, from the ECO's
final layout under the B-step constraints. The final stages were held as they were (``make -o``)
and the models ran on 4 threads. ``scripts/views_readback.tcl`` then read them in four steps,
each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - What is read
   * - link
     - OpenROAD 26Q2
     - the kit's technology LEF, the abstract and one Liberty view, into an empty top that
       instantiates ``daetra_slb`` once, one session for each of the three views
   * - block
     - OpenSTA 3.1.0
     - the SS cell and SRAM libraries, the netlist, its SPEF and the functional SDC, with
       propagated clocks
   * - view
     - OpenSTA 3.1.0
     - the slow Liberty view in the empty top, with propagated clocks, the SDC's clocks,
       uncertainty, driver and load, and each port's budget
   * - table
     - OpenSTA 3.1.0
     - the results of the other steps, printed as the tables below

The steps ran through the ``views-readback`` rule proposed for the Makefile, given to make in a
file of its own, once on each step's views folder. The tables below are what the table step
printed.

The block step picks the representative ports: the bit of each bus with the worst setup slack,
the valid and ready ports of the descriptor, decision and pass-through interfaces, and the APB
control ports. The budgets of the constraints count from the mean clock arrival at the
registers, so the view step moves them to the clock pin by the mean arrival that the block step
measured (292.7 ps on ``clk`` and 137.3 ps on ``pclk`` at SS). An input is given the budget plus
that latency, and an output the budget less it. The view's setup slack of an input is therefore
the period, less the uncertainty, the budget, the latency, the driver's delay and the Liberty
setup constraint, and a positive slack shows that the constraint and the budget fit in the
period.

Link
----

Every view links, and the abstract and the Liberty views hold the same 1,769 signal pins. The
abstract adds the two supply pins. Both steps read the same outline and pins.

.. list-table::
   :header-rows: 1

   * - View
     - Signal pins
     - Supply pins
     - Outline (um)
     - Liberty area (um2)
     - Minimum period, ``clk`` and ``pclk`` (ps)
   * - A-step, ``daetra_slb_slow``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38957.0
     - 899.7, 910.5
   * - A-step, ``daetra_slb_typical``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38957.0
     - 791.7, 653.7
   * - A-step, ``daetra_slb_fast``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38957.0
     - 762.5, 509.8
   * - B-step, ``daetra_slb_slow``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38958.9
     - 873.3, 910.5
   * - B-step, ``daetra_slb_typical``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38958.9
     - 787.7, 653.7
   * - B-step, ``daetra_slb_fast``
     - 1769
     - 2
     - 416.556 x 192.24
     - 38958.9
     - 758.6, 509.8

The minimum period of ``clk`` in the slow views leaves 26.2 ps of the A-step's 925.9 ps and 15.5
ps of the B-step's 888.8 ps. The Liberty area is not the outline. It is close to the layout
tool's design area of the cells and macros (39,561 um2 for the A-step in the run table).

Timing of the netlist
---------------------

.. list-table::
   :header-rows: 1

   * - Netlist with SPEF, SS, functional SDC
     - A-step, 925.9 ps
     - B-step, 888.8 ps
   * - Setup WNS, TNS
     - +21.1 ps, 0
     - +15.3 ps, 0
   * - Hold WNS, TNS
     - +18.9 ps, 0
     - +27.1 ps, 0
   * - Mean register clock arrival, ``clk`` and ``pclk``
     - 292.7 ps, 137.3 ps
     - 292.7 ps, 137.3 ps

The layout tool read setup at +22.1 ps (A-step) and +15.5 ps (B-step) on the same layouts.

Ports, A-step
-------------

Figures in ps, at SS. For an input the view gives the Liberty setup and hold constraints at the
driven slew, and the netlist the delay from the port to the register input. For an output both
give the time from the clock edge at ``clk`` or ``pclk`` to the port, the clock tree included.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Liberty view
     - Block netlist
     - Setup slack, view / block
     - Hold slack, view / block
     - View less block, setup and hold
   * - ``desc_tvalid``
     - 369.8 (core_clk)
     - setup 112.3, hold 203.9
     - port to register 369.6, 114.3 min
     - 126.2 / 104.7
     - 75.6 / 58.0
     - +21.5, +17.6
   * - ``desc_tready``
     - 369.8 (core_clk)
     - clock to output 587.4, 459.7 min
     - clock to output 616.4, 437.0 min
     - 233.2 / 225.8
     - 158.6 / 157.4
     - +7.4, +1.2
   * - ``dec_tvalid``
     - 463.6 (core_clk)
     - clock to output 563.2, 453.5 min
     - clock to output 591.0, 431.1 min
     - 163.6 / 157.3
     - 152.4 / 151.5
     - +6.3, +0.9
   * - ``dec_tready``
     - 463.6 (core_clk)
     - setup 102.5, hold 189.6
     - port to register 359.1, 111.2 min
     - 42.3 / 21.1
     - 89.4 / 67.5
     - +21.2, +21.9
   * - ``pt_in_valid``
     - 416.7 (core_clk)
     - setup -11.1, hold 120.6
     - port to register 249.7, 202.7 min
     - 180.3 / 157.9
     - 176.6 / 152.7
     - +22.4, +23.9
   * - ``pt_out_valid``
     - 416.7 (core_clk)
     - clock to output 599.4, 436.0 min
     - clock to output 629.9, 414.6 min
     - 174.3 / 165.4
     - 134.9 / 135.0
     - +8.9, -0.1
   * - ``apb_psel``
     - 4000 (apb_clk)
     - setup 667.7, hold 62.5
     - port to register 756.2, 85.0 min
     - 5170.5 / 5169.4
     - 62.1 / 50.0
     - +1.1, +12.1
   * - ``apb_penable``
     - 4000 (apb_clk)
     - setup 673.3, hold 55.2
     - port to register 761.3, 91.8 min
     - 5165.4 / 5164.3
     - 68.9 / 56.9
     - +1.1, +12.0
   * - ``apb_pwrite``
     - 4000 (apb_clk)
     - setup 526.1, hold 60.0
     - port to register 613.9, 89.8 min
     - 5312.8 / 5311.8
     - 64.1 / 52.1
     - +1.0, +12.0
   * - ``apb_pready``
     - 4000 (apb_clk)
     - clock to output 458.1, 270.3 min
     - clock to output 480.6, 256.8 min
     - 5652.2 / 5641.3
     - 125.0 / 123.1
     - +10.9, +1.9
   * - ``apb_pslverr``
     - 4000 (apb_clk)
     - clock to output 280.8, 262.7 min
     - clock to output 294.6, 249.5 min
     - 5829.5 / 5827.4
     - 117.4 / 115.8
     - +2.1, +1.6
   * - ``desc_tdata[222]``
     - 369.8 (core_clk)
     - setup -85.4, hold 181.5
     - port to register 191.8, 158.5 min
     - 304.4 / 283.1
     - 117.1 / 92.9
     - +21.3, +24.2
   * - ``dec_tdata[24]``
     - 463.6 (core_clk)
     - clock to output 523.7, 495.4 min
     - clock to output 549.2, 471.0 min
     - 203.1 / 199.2
     - 194.3 / 191.4
     - +3.9, +2.9
   * - ``pt_in_data[58]``
     - 416.7 (core_clk)
     - setup 49.5, hold 62.0
     - port to register 290.9, 262.4 min
     - 125.8 / 104.1
     - 230.5 / 207.0
     - +21.7, +23.5
   * - ``pt_out_data[325]``
     - 416.7 (core_clk)
     - clock to output 667.6, 632.6 min
     - clock to output 701.0, 601.5 min
     - 106.1 / 94.3
     - 331.5 / 321.9
     - +11.8, +9.6
   * - ``apb_pwdata[0]``
     - 4000 (apb_clk)
     - setup 211.8, hold 59.8
     - port to register 305.9, 97.9 min
     - 5626.4 / 5614.6
     - 65.1 / 59.9
     - +11.8, +5.2
   * - ``apb_paddr[11]``
     - 4000 (apb_clk)
     - setup 618.5, hold -9.7
     - port to register 706.4, 158.9 min
     - 5220.3 / 5219.3
     - 134.3 / 122.2
     - +1.0, +12.1
   * - ``apb_prdata[21]``
     - 4000 (apb_clk)
     - clock to output 321.9, 304.7 min
     - clock to output 337.5, 289.5 min
     - 5788.4 / 5784.4
     - 159.4 / 155.8
     - +4.0, +3.6


B-step
------

The B-step read back with the same ports. The tightest ports and those with the largest gaps are
below.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Setup slack, view / block (ps)
     - Hold slack, view / block (ps)
   * - ``dec_tready``
     - 445.1
     - 37.2 / 15.3
     - 89.4 / 66.8
   * - ``pt_out_data[325]``
     - 400.0
     - 85.7 / 74.6
     - 331.4 / 322.6
   * - ``desc_tvalid``
     - 355.0
     - 103.9 / 81.7
     - 75.6 / 57.3
   * - ``pt_in_valid``
     - 400.0
     - 159.9 / 136.9
     - 176.6 / 152.0
   * - ``desc_tdata[222]``
     - 355.0
     - 282.1 / 260.1
     - 117.1 / 92.2

What agrees and what does not
-----------------------------

Every listed port fits its budget, in the view and in the netlist, in both steps. The tightest
is ``dec_tready``, whose path to the register is the block's worst setup path in both steps.
Pins, outline and clocks of the views match the layout, and the models' minimum periods leave
26.2 and 15.5 ps of the periods, against the netlist's setup WNS of 21.1 and 15.3 ps.

The view is optimistic. On ``core_clk`` it reads every input's setup slack 21.2 to 23.0 ps
better than the netlist and its hold slack 17.6 to 24.9 ps better, the outputs' setup slack 3.2
to 11.8 ps better and their hold slack within 10 ps. On ``pclk`` the gap is 1.0 to 12.1 ps. The
gap is nearly the same on every ``core_clk`` input, whatever its path, which points at the
capture clock rather than the data paths.

Most of it is the driving cells. The netlist was timed under the functional SDC, which puts a
``BUFx2`` driver on every input, ``clk`` included, while the views are written from the same SDC
without its ``set_driving_cell`` lines, so that the chip's own drivers can be added at the top.
The A-step netlist was timed once more under the views' SDC (``views/daetra_slb.sdc``, no
driving cells): the mean clock arrival at the registers fell from 292.7 to 281.2 ps, setup WNS
rose from +21.1 to +26.2 ps, and the hold WNS fell from +18.9 to -4.7 ps (on an input port, whose
ideal transition with no driver makes its path faster). The view's setup gap on
``desc_tdata`` and ``desc_tvalid`` fell from about 21 ps to 13 ps, and on the pass-through input
it turned from 22 ps optimistic to 14 ps pessimistic. So the views and the netlist agree within
about 15 ps once both carry the same port conditions, and the rest was not traced. A chip-level
run must give the block's inputs, ``clk`` among them, the drivers that the chip has, and read
the port slacks with that margin in mind, which is comparable with the block's own setup slack
on ``dec_tready`` (+15.3 ps in the B-step).

The Liberty area (38,957.0 um2) is less than half of the outline (80,078.7 um2), so a tool that
sizes the block from its Liberty view undercounts it.

OpenSTA applies the model's clock tree arcs only with propagated clocks. In a trial with ideal
clocks it subtracted the tree from the checks and added none to the outputs (``desc_tready``
read 265.4 ps from the clock edge instead of 587.4 ps), so before the chip's clock tree is built
the budgets apply as written, and afterwards from the clock pin plus the block's insertion
delay.

What the views leave out
------------------------

* SRAM timing at SS and FF. The kit's SRAM views are typical only, so every arc through an
  SRAM is an estimate at every corner, with twice the cell derate in the constraints.
* SRAM layout. The GDS holds the SRAMs as empty cells.
* Power. The Liberty views have no power groups.
* The shift mode. The models are written in the functional mode, where ``scan_en`` has no arc.
* The exceptions that end on a clock (the bounds of the crossings between ``core_clk`` and
  ``apb_clk``), which the model writer leaves out with a warning that the model may be too
  tight. No port arc uses them.
* Arcs of the unread inputs (``desc_tdata`` bits 300 and 304 to 335, ``apb_pprot``) and of the
  constant decision bits 77 to 95.
* Hold on ``rst_n`` and ``presetn``, which have a setup arc only.

Checks of the check
-------------------

The script was run once on each of three bad inputs, and failed on each::

   abstract without pin desc_tdata[0]:
   FAIL: views_readback: pins differ: LEF only , Liberty only {desc_tdata[0]}
   functional SDC with the descriptor input budget at 900 ps:
   FAIL: views_readback: budget does not fit at desc_tvalid max (view), desc_tvalid max (block),
   desc_tdata[222] max (view), desc_tdata[222] max (block)
   a views folder that does not exist:
   [ERROR ORD-0001] .../daetra_slb.lef does not exist.

Not checked
-----------

Only the slow corner was timed. The typical and fast views were linked but not compared with the
netlist, so hold at FF rests on the flow's and the sign-off's runs. The shift constraints, the
GDS and the SPEF itself were not read back beyond their use above. The SPEF is the flow's own
extraction, not the sign-off's. The figures are those of the layout of commit aa8e1b3 and are to
be refreshed from the release.

Release layout
--------------

``make views-readback`` and ``make views-readback-b`` were run again on the views that the
release run built (commit 47b5e3a). Every view links with the same 1,769 signal pins and two
supply pins, and every listed port fits its budget in the view and in the netlist, on both
steps.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - A-step
     - B-step
   * - netlist with SPEF, setup WNS and hold WNS
     - +22.3 ps, +19.4 ps
     - +15.3 ps, +19.3 ps
   * - mean register clock arrival, ``clk``
     - 322.2 ps
     - 322.4 ps
   * - minimum period of ``clk`` in the slow, typical and fast views
     - 903.7, 719.8, 686.1 ps
     - 873.2, 719.8, 686.2 ps
   * - Liberty area
     - 38,612.5 um2
     - 38,622.6 um2
   * - largest gap, view slack less netlist slack
     - 24.4 ps setup (``pt_in_data[261]``), 27.3 ps hold (``pt_in_valid``)
     - 24.5 ps setup, 27.3 ps hold

The gaps are the same size as on the layout of commit aa8e1b3, and were not traced further on
this layout.

Release 1.1 layout
------------------

``make views-readback`` and ``make views-readback-b`` were run on the views that the release run
of 1.1 built (commit dbd8142), in its build folder after the run. Every view links with the same
1,769 signal pins and two supply pins, and every listed port fits its budget in the view and in
the netlist, on both steps.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - A-step
     - B-step
   * - netlist with SPEF, setup WNS and hold WNS
     - +26.1 ps, +36.1 ps
     - +16.3 ps, +34.2 ps
   * - clock arrival at the reference register, ``clk`` and ``pclk``
     - 352.1 ps, 190.8 ps
     - 352.1 ps, 190.8 ps
   * - minimum period of ``clk`` in the slow, typical and fast views
     - 899.9, 778.0, 730.0 ps
     - 873.3, 776.7, 728.6 ps
   * - Liberty area
     - 37,404.8 um2
     - 37,405.8 um2
   * - largest gap, view slack less netlist slack
     - 25.7 ps setup, 28.4 ps hold (both ``pt_in_data[193]``)
     - 27.6 ps setup, 30.3 ps hold (both ``pt_in_data[193]``)

The gaps are 1.1 to 1.3 ps (A-step) and 3.0 to 3.1 ps (B-step) wider than on the layout of
release 1.0, and again on a pass-through input. They were not traced further on this layout.
