Daetra-SLB integration notes
============================

Daetra-SLB is delivered as a hard block for the chip: one flat, routed ASAP7 layout with eleven
SRAM macros, which serves one 400 GbE port. It comes in two steps on the same layout. The A-step
is implemented at 925.9 ps (1.08 GHz). The B-step reaches 888.8 ps (1.125 GHz) by timing ECO on
the routed A-step database, which resizes cells, swaps their thresholds, adds buffers and moves
cells, but keeps the ports, logic, clock tree, pins, pin order and outline. Both steps therefore
share one abstract and one pin plan, and differ in their netlist, parasitics, timing models and
GDS.

What the block does at its ports and registers is given in the Daetra-SLB interface, and how it
is organised in the Daetra-SLB design specification.

Outline and routing layers
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 412.344 x 187.38 um, 77,265.0 um2
   * - Core
     - 408.024 x 183.06 um, inside a 2.16 um margin on every side
   * - Signal routing inside the block
     - M1 to M7
   * - Supply pins
     - the M8 and M9 straps (M9 is the top supply layer)
   * - Obstruction in the abstract
     - M1 to M9 and the LVT and SLVT implant layers, over the whole outline
   * - Pins
     - on the outline, M5 on the north and south edges, M6 on the west and east edges

The abstract obstructs every routing layer over the whole outline, so the chip routes no signal
across the block and places nothing inside it. The abstract asks for no keep-out beyond the
outline. The margin of 2.16 um between the outline and the core holds the pins. The ten tall
macros form one row across the middle of the core (y = 49.68 to 133.68 um), and the pass-through
crosses that row inside the block on the upper signal layers.

Pins
----

The block has 1,769 signal pins and two supply pins (``VDD`` and ``VSS``). Every signal pin is a
rectangle on the outline, 0.024 x 0.084 um on M5 and 0.069 x 0.032 um on M6. The pin placer
chose the position of each bit, so the bits of a bus do not stand in bit order. The abstract
gives the position of every pin. The positions below are those of the pin centres along the
edge, measured from the west end (north and south edges) or from the south end (west and east
edges), in the A-step layout of commit 7a78184 (release 1.2).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - ``desc_tdata``
     - north
     - M5
     - 384
     - 2.028 to 410.316
   * - ``desc_tvalid``
     - north
     - M5
     - 1
     - 249.804
   * - ``desc_tready``
     - north
     - M5
     - 1
     - 249.612
   * - ``clk``
     - north
     - M5
     - 1
     - 236.844
   * - ``rst_n``
     - north
     - M5
     - 1
     - 249.132
   * - ``presetn``
     - north
     - M5
     - 1
     - 302.796
   * - ``pclk``
     - north
     - M5
     - 1
     - 319.692
   * - ``dec_tdata``
     - south
     - M5
     - 96
     - 225.324 to 305.100
   * - ``dec_tready``
     - south
     - M5
     - 1
     - 248.076
   * - ``dec_tvalid``
     - south
     - M5
     - 1
     - 248.268
   * - ``scan_en``
     - south
     - M5
     - 1
     - 239.628
   * - ``scan_in``
     - south
     - M5
     - 16
     - 71.436 to 350.988
   * - ``scan_out``
     - south
     - M5
     - 16
     - 85.836 to 383.484
   * - ``pt_in_*``
     - west
     - M6
     - 580
     - 2.064 to 185.232
   * - ``pt_out_*``
     - east
     - M6
     - 580
     - 2.064 to 185.232
   * - ``apb_*``
     - east
     - M6
     - 88
     - 19.856 to 48.528, below the macro row

The pin centres are at least 0.096 um apart on M5 and 0.128 um apart on M6. Each ``pt_out_`` pin
is placed near the height of its ``pt_in_`` pin, but not always level with it. Of the 580 pairs,
351 are at the same height and 564 within 1 um, and the worst pair (``pt_in_data[428]`` and
``pt_out_data[428]``) is 25.9 um apart. Blocks placed side by side in a row therefore need the
chip to route between the east pins of one and the west pins of the next.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - ``core_clk``, from the chip's core clock
     - 925.9 ps (A-step), 888.8 ps (B-step)
     - 28.2 ps, 8.4 ps
   * - ``pclk``
     - ``apb_clk``, from the control clock
     - 10 ns (up to 100 MHz)
     - 27 ps, 8 ps

The two clocks are asynchronous. Every path between them inside the block goes through a
two-flop synchronizer or a toggle handshake whose data is held until the toggle is seen. The
block has its own clock tree. Its insertion delay is carried in the Liberty views as the minimum
and maximum clock tree arcs of ``clk`` and ``pclk``, which OpenSTA applies as the macro's clock
tree delay.

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted asynchronously. Each
must be held low for at least 40 ns, at any ``pclk`` up to 100 MHz, and each is released
through a two-flop reset synchronizer in its own domain. ``rst_n`` has a second reset
synchronizer on ``pclk`` for the APB half of the command handshake, and the core half is
released only after the APB half, so that no command written before a core reset is carried
out after it. ``desc_tready``, ``dec_tvalid`` and ``pt_out_valid`` are low from the moment
``rst_n`` falls, and ``apb_pready`` from the moment ``presetn`` falls. After ``rst_n`` is
released the table is swept for 256 cycles, and ``desc_tready`` rises no earlier than 258
cycles after the release and the write of ``CONTROL.enable``.

Port budgets
------------

A port budget is a share of the clock period. An input budget is the time after the clock edge
by which the driving logic must have the input at the pin. An output budget is the time that the
receiving logic keeps for itself after the pin, so the block delivers the output within the
period less that budget. Every budget is counted from the mean arrival of the clock at the
block's registers, which the port registers meet within 30 ps. Every port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - A-step, 925.9 ps
     - B-step, 888.8 ps
   * - ``desc_tvalid``, ``desc_tdata`` (in), ``desc_tready`` (out)
     - 39.94%
     - 369.8 ps
     - 355.0 ps
   * - ``dec_tvalid``, ``dec_tdata`` (out), ``dec_tready`` (in)
     - 50.07%
     - 463.6 ps
     - 445.0 ps (445.1 ps in the B-step constraints)
   * - ``pt_in_*`` (in), ``pt_out_*`` (out)
     - 45%
     - 416.7 ps
     - 400.0 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, functional mode
     - 45%
     - 416.7 ps
     - 400.0 ps
   * - ``apb_*``, on ``pclk``
     - 40% of 10 ns
     - 4 ns
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``, functional mode, on ``pclk``
     - 45% of 10 ns
     - 4.5 ns
     - 4.5 ns

``rst_n`` and ``presetn`` are bounded to one core period from the pin with no hold check.
``scan_en`` must be low in functional operation.

In a chip-level run with the Liberty views and propagated clocks, OpenSTA adds the block's clock
tree arcs, so the budgets apply from the clock edge at the block's pin plus the block's mean
register clock arrival. With ideal clocks it takes the block's registers as clocked at the ideal
edge, and the budgets apply as written. ``make views-readback`` on the A-step layout of release
1.3 (release run of commit 4166234) measured that arrival at SS (349.0 ps on ``clk``, 199.6 ps on
``pclk``), found every representative port within its budget in the views and in the netlist,
and found the slow views up to 27.8 ps optimistic in setup and 29.0 ps in hold against the
netlist, at the pass-through inputs (B-step 28.1 and 29.4 ps). Most of that gap is the
driving cells, which the netlist's timing puts on every input, ``clk`` among them, and the views
leave to the chip; with the same port conditions on both the two agree within about 15 ps. A
chip-level run must give the block's inputs the drivers that the chip has, and keep that
margin at the block's ports.

Scan
----

The block holds 16 scan chains of multiplexed scan flops, stitched after placement. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``pclk``. Every flop is on a chain except the eight
flops of the four reset synchronizers (``u_core_reset``, ``u_port_reset``, ``u_apb_reset`` and
``u_core_reset_to_apb``), which have asynchronous resets. In shift mode ``scan_en`` is high,
both resets are held high,
and both clocks run at 10 ns (100 MHz) from separate tester channels. No chain crosses between
the two clocks. The tester holds the functional inputs during shift. The functional outputs,
other than the decision bits that are always zero, are driven from flops of the chains, so they
change as the chains shift. The shift constraints time every port at 4 ns in and out.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 13
     - ``clk``
     - 985 each
   * - 14
     - ``clk``
     - 984
   * - 15
     - ``pclk``
     - 495

The 16 chains hold 15,269 flops, so one load takes 985 shift cycles. The lengths are those of
the release 1.2 layouts (release run of commit 65aa9e2), read from their netlists by the scan
shift check's trace. The scan ports stand on the south edge beside the first and last flop of
their chains. Every clock gate has its test enable on ``scan_en``, so in shift every gate is open and
every flop shifts on each clock edge.

Power
-----

The block has one voltage domain, with the supply ``VDD`` and the ground ``VSS``. Its grid is
built from these straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (two rows)
     - cell rails on every row
   * - M5
     - vertical
     - 0.12
     - 2.16
     - straps over the cells and over each SRAM, which joins the SRAM's M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - straps
   * - M7
     - vertical
     - 0.544
     - 10
     - straps, the only link from M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 20
     - straps and supply pins
   * - M9
     - vertical
     - 1.6
     - 20
     - straps and supply pins, the top supply layer

The supply pins are the M8 and M9 straps themselves. In the abstract, ``VDD`` has 20 M9 straps
at x = 10.36 to 390.36 um and 9 M8 straps at y = 10.36 to 170.36 um, and ``VSS`` has 21 M9
straps at x = 7.16 to 407.16 um and 9 M8 straps at y = 7.16 to 167.16 um. The M9 straps run
from y = 2.151 to 185.229 um.

The chip must feed the M9 straps from its bumps. The block's static drop is analysed with one
bump of each rail every 40 um across and 50 um up, each a 16 um pad over one M9 strap, so the
block's IR drop figures hold for a chip supply that feeds the M9 straps at least this densely.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - ``VDD``
     - 10.36, 50.36, ... 370.36 (10 columns)
     - 25, 75, 125, 175
   * - ``VSS``
     - 27.16, 67.16, ... 387.16 (10 columns)
     - 25, 75, 125, 175

The static drop is limited to 3% of the supply on each rail. Power is read from the bench's
``workload`` test, which runs one descriptor a cycle, at the step's own period. The SRAMs are
counted at the powers of the design specification (4 mW for each 256x256 bank, 2.5 mW for each
256x128 map and 0.8 mW for the 64x28 park store), so both figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - A-step, 925.9 ps
     - B-step, 888.8 ps
   * - Power in the workload
     - recorded
     - 95.8 mW
     - 98.2 mW
   * - Static IR drop, ``VDD``
     - 3%
     - 1.55% (10.8 mV)
     - 1.60% (11.2 mV)
   * - Static IR drop, ``VSS``
     - 3%
     - 1.83% (12.8 mV)
     - 1.89% (13.2 mV)

The figures are from the release run of release 1.2 (run record Release 1.2 against release
1.1). The worst point of both rails is the park store's supply pins at (213.2, 27.7) um, so the
block uses at most 1.89% of the 3% and leaves 1.11 points to the chip's own grid and bumps,
which add to it.

SRAM macros
-----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use
     - Power counted
   * - ``fakeram7_256x256``
     - 8
     - connection table banks 0 to 7
     - 4.0 mW each
   * - ``fakeram_256x128``
     - 2
     - engine maps 0 and 1
     - 2.5 mW each
   * - ``fakeram7_64x28``
     - 1
     - park store
     - 0.8 mW

The SRAMs come from the ASAP7 kit, with a LEF and one Liberty view at the typical corner (0.7 V,
25 C) but no layout. The block uses that view at every corner. The constraints give the SRAMs'
delays and checks twice the cell derate (0.90 and 1.10 against 0.95 and 1.05), and the fast
corner reads a copy of the typical view under another library name. Every arc through an SRAM,
in the block's own timing and in its Liberty views, is therefore an estimate, and so are the
power and IR drop figures. Simulation uses the behavioural models of the testbench.

Hand-off views
--------------

The views are built from the final layout of each step and are never committed. They appear
under the flow's build folder (``build/flow`` unless ``FLOW_BUILD`` names another).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``daetra_slb.gds``
     - layout, merged with the standard cell layouts, with the SRAMs as empty cells
   * - ``daetra_slb.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``daetra_slb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       libraries ``daetra_slb_slow``, ``daetra_slb_typical`` and ``daetra_slb_fast``
   * - ``daetra_slb.v``
     - gate netlist with the physical-only cells (fill, decap, tap and end cells)
   * - ``daetra_slb_logic.v``
     - gate netlist without them, for simulation and equivalence checking
   * - ``daetra_slb.spef``
     - parasitics of the flow's extraction. The kit has one set of extraction rules, so this
       one file serves the slow, typical and fast corners.
   * - ``daetra_slb_func_slow.sdc``, ``_typical.sdc``, ``_fast.sdc``
     - constraints of the functional mode, one file for each corner
   * - ``daetra_slb_shift_slow.sdc``, ``_typical.sdc``, ``_fast.sdc``
     - constraints of the shift mode, one file for each corner
   * - ``daetra_slb_model_slow.sdc``, ``_typical.sdc``, ``_fast.sdc``
     - the functional constraints of each corner without driving cells, from which the models
       are written

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Folder
   * - ``make views``
     - A-step
     - ``build/flow/views``
   * - ``make views-b``
     - B-step
     - ``build/flow/views_b``
   * - ``make signoff``
     - both, with the rest of the sign-off
     - both of the above

Each target builds whatever stage before it is missing or out of date. A stage runs again only
when the content of its scripts, its settings or the stage before it changes, and the models are
written again when the final layout, the constraints or ``flow/views.tcl`` change. Each model is
written in a session that loads only its own corner, from the functional constraints without
their driving cells.

The constraints of the views are generated by ``flow/views_sdc.tcl`` and say so in their first
lines. They stand alone: they source no file and call no procedure, so any SDC reader takes them.
The project's constraints count each port budget from the clock arrival at a register of the
block, which they look up in the layout through a helper of the sign-off command (the register
whose arrival is nearest the mean of all registers of the clock). The generator reads the final
layout with its parasitics and the propagated clock tree, one corner at a time, makes the same
look-up, and writes the register's clock pin into every port delay as its ``-reference_pin``.
This is why there is one file for each corner: the register can differ between corners. Each
file also gives, as a comment, the late and early clock arrival at that pin for its corner, which
is the latency to add to a budget when the block is timed from its Liberty view.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` register, late and early arrival
     - ``apb_clk`` register, late and early arrival
   * - slow
     - ``u_compare.s5_tag[3]$_DFF_P_``, 345.2 ps, 299.6 ps
     - ``u_control.data[70]$_DFFE_PP_``, 148.8 ps, 126.2 ps
   * - typical
     - ``u_table.s4_word[179]$_DFF_P_``, 259.5 ps, 226.4 ps
     - ``u_control.data[57]$_DFFE_PP_``, 112.8 ps, 96.4 ps
   * - fast
     - ``u_compare.s5_word[243]$_DFF_P_``, 211.2 ps, 185.0 ps
     - ``u_control.count_value[200]$_DFFE_PP_``, 92.3 ps, 79.5 ps

The figures are those of the release A-step layout (run record Self-contained view constraints).
The shift constraints name the same registers for ``scan_clk`` and ``scan_pclk``. The port
delays name a register rather than a fixed number of picoseconds. A number times the inputs
alike, but at the outputs it loses the part of the clock tree that the launching register shares
with the named one, which credits up to 17.8 ps of setup and hold slack at SS on the release
layout.

``scripts/views_readback.tcl`` reads the views back: the abstract with each Liberty view into an
empty top, the netlist with its SPEF at SS under the views' own slow functional constraints, and
the slow view's port arcs against the budgets (run record Views read back). It fails on any view
constraint file that sources a file or names the sign-off command's helper.

The views leave out the following, which the chip team must take from elsewhere or accept.

* SRAM timing at the slow and fast corners. The SRAM arcs rest on the typical view with a
  wider derate, as above.
* SRAM layout. The kit has none, so the GDS holds each SRAM as an empty cell, which the
  chip's merge and checks must take as a black box.
* Power. The Liberty views carry no power data.
* The shift mode. The models are written in the functional mode, where ``scan_en`` has no
  arc. Shift timing needs the netlist, the SPEF and the shift constraints.
* The timing exceptions that end on a clock, which bound only the crossings between
  ``core_clk`` and ``apb_clk`` inside the block and no port arc.
* Arcs of the inputs that the block does not read (``desc_tdata`` bits 300 and 304 to 335,
  and ``apb_pprot``) and of the decision bits that are always zero (``dec_tdata`` bits 77
  to 95).
* Hold checks on ``rst_n`` and ``presetn``, which have none by design.

Known limits of the function
----------------------------

The limits below are part of the design. Each is given in full in the Daetra-SLB interface or in
the Design review.

* A connection steered because its bucket was full is marked in the bucket's overflow
  mark, and its later packets are steered with ``unvalidated`` set. An install that finds
  all four ways usable clears the mark, so a steered connection that outlives every
  connection of its bucket is dropped after that (Design review, row P4).
* A data packet delayed past its connection's RST still carries a valid cookie within the
  cookie's two slots, so it installs the connection again at the active map's engine
  (Design review, row S4). The engine resets it as it would any unknown connection.
* Two connections with the same bank, bucket and 48-bit tag are taken as one connection.
* A descriptor of another connection whose 32-bit hazard tag equals a held entry's is
  parked as well. Its decision is unchanged, only delayed.
* Decisions of different connections can leave out of acceptance order when one is
  parked, and a SYN-ACK or drop is never parked, so it can leave ahead of earlier parked
  decisions of its own connection.
* ``desc_tready`` falls when fewer than 10 entries are free in any of the hazard set, write
  queue, park store or decision FIFO, and for one cycle when a table write or a parked
  decision has waited 16 cycles. A parked decision still waiting after 32 cycles holds
  ``desc_tready`` low until it leaves.
* The active engine map is unknown after ``rst_n``. Software must write every word of the
  shadow map and swap it in before it sets ``CONTROL.enable``.
* Installed connections keep the engine stored in their entry across a ``MAP_SWAP``.
  Steered descriptors (non-TCP, ``full`` and ``unvalidated``) take the new map's engine, so a
  steered connection can change engine at a swap.
* The ``ipv6`` flag and the TCP sequence number are carried only, ``apb_pprot`` is
  ignored, and the pass-through has no ready.

Software start-up
-----------------

After ``rst_n`` is released, software loads both cookie secrets with ``KEY_LOAD``, writes all
256 words of the shadow engine map with ``MAP_WRITE``, makes it active with ``MAP_SWAP``, and
sets ``CONTROL.enable`` with the connection timeout. Each command must wait for ``STATUS.busy``
to clear. Secrets are rotated with ``KEY_STAGE`` followed by ``SLOT_ADVANCE``, and entries are
aged with ``EPOCH_ADVANCE``.
