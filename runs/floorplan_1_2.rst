Floorplan of release 1.2
========================

Release 1.1 kept the outline frozen at RTL freeze for the ungated netlist, and its clock gates
removed about 16,200 cells after that, so the floorplan check read 46.3% starting utilization
against 48%. Its five pin channels were 20.95 um each, and the first global route put the centre
channel at 75.4% of M3, over the project's own bound of 70%. This record covers the outline
derived again from the gated netlist and the channels sized by demand. All builds below ran at 8
threads from the release 1.1 netlist (the RTL and synthesis are unchanged), through the flow's
stages up to detailed routing or to the B-step layout.

Outline
-------

``flow/floorplan.py`` now derives the core from the synthesized netlist: 10,423 um2 of cells with
the scan flops counted, 25,241 um2 of macros and an estimate of the tap cells (about 7,000), at
48% and a die of 2.2:1 with the 2.16 um margin. That gives a core of 408.024 x 183.060 um and a
die of 412.344 x 187.380 um, 77,265 um2, inside the die-area goal of 76,500 to 78,100 um2. The
core is recorded in the generator and in the specification; the generator stops when the
recorded core gives the netlist more than a quarter of a point off 48%. The floorplan check reads
48.02% of the core (cells, taps and macros) and 2.20:1 on the placed layout of commit 64125bb.

Channel demand
--------------

``scripts/channel_demand.py`` counts the routed wires that cross each channel on the vertical
layers at its south mouth, its middle and its north mouth, and splits them into nets that reach
the channel's own two macros and all others. On the routed A-step of release 1.1 (release run of
dbd8142), at the middle of the row::

   channel    layer  tracks  pin  through  used
   channel_1  M3        582   12       13   4.3%
   channel_2  M3        582    6      330  57.7%
   channel_2  M7        327   39      174  65.1%
   channel_3  M5        436   32       59  20.9%

The macro pins take few vertical tracks: the pins leave the channel on M5 to M7 over the macros,
which block only M1 to M4. The centre channel's wires are "through" nets, but reading their ends
shows that most of them join cells placed inside the channel itself (compare and table
registers at y = 90 to 110 um, in the middle of the row). The placer had filled the centre
channel to 41% of its area, against 0.2% to 24% in the others.

The channel widths were first set from the release 1.1 global route alone: each channel at least
the plan's 16 um and its demand at 60% use, with the rest of the row shared in proportion to
demand. That gives 17.06, 17.71, 30.35, 18.25 and 17.17 um.

.. list-table:: First global route, without reserve
   :header-rows: 1

   * - Build
     - Centre channel cells
     - Centre channel, busiest layer
     - Other channels, busiest
     - Overflow
     - Placed setup WNS
   * - release 1.1 (20.95 um channels)
     - 41% of 1,760 um2
     - 75.4% M3
     - 46.9% M6 (channel 3)
     - 0
     - not read
   * - widths by demand, no blockage
     - 41% of 2,549 um2
     - 71.1% M3, 70.0% M7
     - 47.5% M6 (channel 3)
     - 0
     - +0.6 ps
   * - widths by demand, 20% density blockage in every channel
     - 0%
     - not routed
     - not routed
     - not routed
     - -198.7 ps (park loop)
   * - widths by demand, every second row pair blocked (commit 4dfa7a0)
     - 20% of 2,549 um2
     - 57.6% M3
     - 47.5% M6 (channel 3)
     - 0
     - +29.4 ps
   * - widths by demand, one row pair in three blocked
     - 27% of 2,549 um2
     - 60.3% M3
     - 44.9% M6 (channel 3)
     - 0
     - +36.9 ps

The centre channel took cells in proportion to its width, so widening it alone gained little.
A placement blockage with a density limit held the global placer to about 6% in the channels,
but the legalizer treats such a blockage as a full one and emptied the channels. That took the
hazard and park cells out of channel 1, where the placer keeps them between the park store and
the hazard tag's source, and the park loop failed by 199 ps. Whole row pairs are therefore
blocked in every second place (``flow/taps.tcl``), leaving out the tap columns, which may not
lie under a blockage. One pair in three was also built to the B-step: it left 27% of the centre
channel to cells and 60.3% of M3, but the threshold recovery then kept 16.3% SLVT cells against
13.2% with every second pair, and the B-step ECO touched 1.78% of instances against 0.81%, so
every second pair was kept.

Bands
-----

The row leaves 99.1 um of height. In release 1.1 the north band held 6,584 um2 of cells and the
south band 4,491 um2, but both bands stayed under a third of their area, and their horizontal
track use at the first global route (M2, M4 and M6 together) was 51.8% north and 48.2% south of
the total. The bands share the height by that demand: 47.52 um south and 51.54 um north. On the
routed layout of the release run the west ends of both bands, beside map 0 and bank 0, stay nearly
empty, as in release 1.1, and so does the south band east of the control logic, while the cookie
unit fills the north band's east end. The units that sit there in the data flow (maps 0 and 1,
banks 0 and 7) have few cells of their own, and moving cells out to them would lengthen the wires
of the units around the centre. The starting utilization counts the macros, which are 70% of the
used area, so the bands stay sparse at 48%.

Scan ports
----------

The pin placer placed the scan ports before the chains existed, so ``scan_in[0]`` to
``scan_in[7]`` and ``scan_in[10]`` to ``scan_in[15]`` sat within 3.3 um of the south-west
corner, ``scan_in[8]`` and ``scan_in[9]`` in the south-east corner, and every ``scan_out`` port
between 245 and 248 um. ``flow/scan_stitch.tcl`` now moves each scan port after stitching to the
free M5 track on the south edge nearest the first or last flop of its chain (commit 64125bb); on
the build of that commit every port lies within 0.56 um of its chain end in x.
