Buffering between synthesis and placement
=========================================

The synthesized netlist of release 1.0 holds 70,869 cells, of which 202 are buffers and 15,321
inverters. Most of the inverters give the stored value from the QN output of the DFFHQN flops, so
synthesis builds almost no fan-out trees. The setup repair at placement reports 5,388 buffers
removed and 8,734 inserted, but these are not synthesis buffers. Netlists written between the
steps of the release placement (same floorplan, 4 threads, identical DEF) show where the cells come
from:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Buffers
     - Inverters
     - What changed
   * - synthesis, with taps
     - 77,923
     - 202
     - 15,321
     -
   * - port buffers
     - 79,602
     - 1,881
     - 15,321
     - 1,679 port buffers
   * - timing-driven global placement
     - 91,255
     - 5,057
     - 23,790
     - 165 synthesis buffers and 238 inverters removed, 12,058 new buffers and inverters
   * - slew and load repair
     - 91,722
     - 5,520
     - 23,790
     - 447 buffers, 16 scan input buffers
   * - setup repair, legalizing
     - 95,547
     - 5,732
     - 26,338
     - 5,805 cells removed, 9,630 added

Of the 5,805 cells that the setup repair took out, 3,521 were buffers and inverters that global
placement and the slew repair had put in just before, 1,872 were synthesis gates of the 2,802
rebuilt cones and 410 were synthesis inverters. Only 165 synthesis buffers leave the netlist in the
whole placement, so telling synthesis not to buffer changes nothing here, and its script has no
fan-out option to give. ``tools/synth.tcl`` stays as it is.

Grouped by the module that takes most of a tree's loads, the repair buffers and inverters of the
release placement serve the table's write-data selects (3,108) and the bank pins behind them
(2,707), the top level (2,063), the write queue (1,498), the compare (1,198) and the cookie
(713). By the register at the root of each tree, the largest groups are ``scan_en`` (404),
``pt_in_data`` (376), the write queue's age matrix ``u_install.older`` (294), its bucket and bank
one-hot registers (229 and 191) and the APB command data (247). 5,118 hang behind rebuilt logic,
whose cells keep no module name.

The buffering that is done twice is therefore that of the placer, which buffers and sizes while it
spreads the cells, followed by the repairs. Global placement now runs with that pass off
(``-keep_resize_below_overflow 0`` in ``flow/place.tcl``), so that the trees are built by the
repairs on the final places.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow
     - Placer without its own buffering
   * - Cells after placement (taps apart)
     - 88,493
     - 87,544
   * - Buffers and inverters after placement
     - 32,070
     - 30,706
   * - Inserted by the slew and load repair
     - 447
     - 5,087
   * - Setup repair at placement, removed and inserted
     - 5,388, 8,734
     - 7,004, 15,965
   * - Setup WNS and TNS at placement
     - -76.9 ps, -76.9 ps (one bank write-data end)
     - -11.0 ps, -11.0 ps (``u_hazard.written``)
   * - Cells after the tree (taps apart)
     - 90,038
     - 88,128
   * - Tree repair, removed and inserted
     - 3,482, 2,286
     - 1,173, 1,995
   * - Hold buffers after the tree
     - 1,847
     - 1,788
   * - Clock buffers
     - 1,134
     - 825
   * - Cell area after the tree
     - 38,947 um2
     - 38,744 um2
   * - Setup and hold WNS after the tree
     - +4.6 ps, +15.0 ps
     - +3.4 ps, +15.0 ps
   * - Power at TT after the tree, sign-off activity
     - 74.7 mW
     - 73.5 mW
   * - Park loop worst setup after the tree, ends under 50 ps
     - +30.5 ps, 8
     - +14.7 ps, 152

The change saves 1,910 cells, 203 um2 and 1.2 mW after the tree, with setup and hold met there.
The park loop keeps less slack (+14.7 ps), and the setup repair at placement still removes and
puts in many buffers of its own. The runs are ``build/probe`` (netlists between the steps),
``build/base`` and ``build/nobuf`` in the placement worktree, from the release floorplan database.

Worst path of both steps
------------------------

The worst setup path of the A-step sign-off (SS, +30.5 ps) starts at ``u_hash.s2_tcp``. Through a
rebuffer it reaches the read decode (NOR2, AND4, INV), which forms ``read_onehot`` in the write
queue from ``s2_valid & s2_tcp`` and ``s2_bank``. The decode clears ``eligible`` for each queue slot
that holds a word of the bank being read, the oldest eligible slot of each channel is chosen
(``channel_select``), and that select gates all 256 bits of the slot's word into the channel's
whole-bucket write data. Each of the 80 selects drives some 272 loads, and the tree behind it is a
BUFx12f and six levels of INVx6 to INVx11 and BUFx6f (fan-out up to 24), about 187 ps. The word then
passes the table's bank write-data mux, and three hold buffers in front of the SRAM pin add 116 ps
(``hold48983``, ``hold48984``, ``hold48436``), because the same pin also ends short paths that need
the SRAM's hold time.

Synthesis and placement can only buffer this select. The fix is in the RTL and is left to a
change of its own. It is not made here.

Not checked: neither layout was routed, so the A-step and B-step slack after extraction, the ECO
rounds and sign-off are not known for the change. One draw of each flow was run.
