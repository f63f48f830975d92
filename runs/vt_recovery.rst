Threshold recovery
==================

The A-step layout closes timing with LVT as its main flavour and 22.2% of its cells in SLVT,
and RVT is kept out of synthesis and repair. Many of those cells sit on paths with slack to
spare. A new stage, ``make vt-recovery`` (``flow/vt_recovery.tcl``), moves such cells to the
next threshold up on the routed database, after the A-step ECO and before the final stage,
which now reads its output. A swap changes the master only between flavours of the same cell
(SLVT to LVT, LVT to RVT). The flavours share the outline and pin shapes, which the stage checks
for each pair, so the routes are kept and only the GDS merge sees new cells.

How the stage works
-------------------

The stage extracts the routed database and times it at SS and FF. It takes every kit cell with a
higher flavour whose worst setup slack is at least the margin, leaving out cells with any pin on
the clock network (the tree, every register and latch, and whatever drives a clock pin), fixed
cells and cells that the constraints do not time. The SLVT cells go first, then the LVT cells,
each in order of slack from the largest, in batches of 2,000 and then again in batches of 200.
After a batch the cells whose worst slack fell under the margin, or whose output net's slew
went over 288 ps (90% of the kit's 320 ps limit), are taken back, and the kept ones are read
again, because a cell taken back loads its driver more. The whole batch is taken back if the
worst setup or TNS at SS, the worst hold at SS or FF, the number of ends under the setup or the
hold margin, or the worst slew or capacitance ratio got worse than at the start. The stage then
extracts again and fails if any of these is worse than before.

The kit's FF RVT views of ``HAxp5``, ``XNOR2*`` and ``XOR2*`` have other timing arcs than their
SS views. A first run swapped such cells, and the layout tool stopped on STA-1122 (the fast
corner would have passed the arcs by). A cell whose arcs differ between the loaded corners is
now never a target.

Choice for the B-step
---------------------

The B-step ECO starts from the final A-step database and repairs every end under 15 ps at
888.8 ps. The recovery is therefore judged under the B-step constraints, which are tighter than
the A-step's on every path (period, port budgets and crossing bounds, with the same hold
constraints), with a setup margin of 20 ps, 5 ps over the ECO's own. No swapped cell ends on a
path under 20 ps at 888.8 ps, and the number of ends under 20 ps may not grow, so the ECO finds
the ends it had before and no more. At 925.9 ps the same paths keep at least 20 ps plus the
difference between the constraints (18.6 ps or more on ``core_clk``), well over the flow's 10 ps.
The hold margin is the flow's 15 ps. The release layout starts under it at FF (14.3 ps), so the
stage holds hold at no worse than the start.

The settings are in ``flow/config.mk`` (``RECOVERY_SETUP_MARGIN``, ``RECOVERY_HOLD_MARGIN``,
``RECOVERY_SLEW_LIMIT``, ``RECOVERY_BATCHES``). Leakage is read at TT in sessions of their own,
on the database before and after, from ``report_power`` with the default input activity (only
the state probabilities enter leakage).

Run
---

``make vt-recovery THREADS=4 -o build/flow/route_eco/eco.odb``, with the release run's
``route_eco/eco.odb`` linked into the build folder and held by ``-o``. The stage took about six
minutes. The A-step figures come from ``flow/final.tcl`` run in a session on the release
``route_eco`` database and on the stage's output, without the GDS merge.

.. list-table::
   :header-rows: 1

   * - Pass
     - Tried
     - Kept
     - Taken back
     - Batches undone
   * - SLVT to LVT, batches of 2,000
     - 16,779
     - 2,313
     - 14,466
     - 3
   * - SLVT to LVT, batches of 200
     - 14,493
     - 6,366
     - 8,127
     - 2
   * - LVT to RVT, batches of 2,000
     - 59,765
     - 12,114
     - 47,651
     - 18
   * - LVT to RVT, batches of 200
     - 47,674
     - 27,569
     - 20,105
     - 47

The stage made 48,362 swaps on 45,097 instances (8,679 SLVT to LVT and 39,683 LVT to RVT, of
which 3,265 went from SLVT to RVT)::

   before recovery: 92325 cells, 20504 SLVT (22.21%), 71821 LVT, 0 RVT
   after recovery: 92325 cells, 11825 SLVT (12.81%), 40817 LVT, 39683 RVT
   leakage: 1.8238 mW at TT
   leakage: 1.6982 mW at TT

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SLVT share (``scripts/slvt_share.py`` on the final DEF)
     - 22.2%
     - 12.8%
   * - leakage at TT, standard cells
     - 0.406 mW
     - 0.280 mW (-31%)
   * - leakage at TT, with the SRAMs (1.418 mW)
     - 1.824 mW
     - 1.698 mW (-6.9%)
   * - A-step, setup WNS at SS / FF
     - +22.2 / +204.6 ps
     - +22.6 / +204.7 ps
   * - A-step, hold WNS at SS / FF
     - +31.7 / +14.3 ps
     - +31.7 / +14.3 ps
   * - B-step constraints, setup WNS and TNS at SS
     - -14.9 ps, -486.0 ps
     - -14.5 ps, -456.0 ps
   * - B-step constraints, ends under 20 ps at SS
     - 442
     - 442
   * - B-step constraints, ends under 15 ps in hold at SS and FF
     - 25
     - 25
   * - worst slew and capacitance, slack over limit
     - 0.078, 0.394
     - 0.079, 0.409

Setup slightly improves, because the higher-threshold cells have smaller input pins and load
their drivers less. The SRAMs' leakage is 78% of the block's at TT and is not touched, so the
block's total falls by 6.9%. The registers (all LVT) were left out and hold 0.040 mW.

Of the 70 batches undone, 53 went back for hold and 17 for setup or slew. In hold, a swapped
cell's lighter input lets its driver
switch sooner, and another branch of the driver's net then reaches a register earlier. The stage
only sees this in the count of hold ends, so it takes back the whole batch, and many cells with
slack stay at the lower threshold. A per-cell look at the driver's other loads would recover
more, and was not tried.

Not checked
-----------

The B-step ECO was not run from the new final database, so how many instances it touches there,
and whether it stays within its 4%, is not known. The recovery keeps its set of failing ends,
but the ECO may swap some of the recovered cells back. The stage's figures come from the layout
tool's extraction, not the sign-off run's, and no sign-off run (timing, DRC, LVS, power) was made
on the recovered layout. The GDS merge, the abstract (whose implant obstructions may change with
RVT cells) and the shift mode were not checked. Leakage at SS and FF was not read. Hold at FF
stays at 14.3 ps, under the flow's 15 ps margin, as on the release layout.

Port paths
----------

In the run of 451e9e5 the B-step missed setup at SS by 6.8 ps from ``scan_in[13]`` to the first
flop of its chain. The stage had moved the path's three repeaters from SLVT to RVT, because the
layout tool gave the path more than the 20 ps margin; on the final B-step database the tool read
+29.3 ps and sign-off -6.8 ps, with the repeaters 13% slower on 20% higher slews. The stage now
finds the cells between each port and the first register or SRAM through the netlist (6,418
cells, among them the 1,651 port buffers and the hold cells of the input paths) and lets them
move up only where 60 ps of setup slack remain (``RECOVERY_PORT_MARGIN``), 40 ps more than the
other cells. Keeping them all at their threshold (82d3003) was tried first, and let hold at FF
fall to +3.2 ps on the pass-through inputs, whose hold buffers then stayed fast.
With the margin, ``signoff run --only slack,electrical`` on the rebuilt layouts passes on both
steps: the B-step's functional setup at SS is +17.7 ps and hold at FF +8.9 ps, the A-step's
+36.4 ps and +8.9 ps. ``release_1_1.rst`` gives both fixes against the release run.

Release 1.2: the port margin
----------------------------

The 40 ps that port paths kept over the other cells came from one path, ``scan_in[13]``, whose
port sat in the south-west corner, about 360 um from the first flop of its chain. Release 1.2
moves every scan port to its chain end (``floorplan_1_2.rst``), so the gap was measured again.
``signoff run --only slack`` on the A-step and B-step layouts of a build of commit 64125bb (port
margin 60 ps) passed on both, and its SS setup slack of each endpoint in the functional mode was
compared with the layout tool's report of the same final database (``setup_ends.rpt``):

.. list-table::
   :header-rows: 1

   * - Endpoints, SS, func
     - A-step
     - B-step
   * - port paths (a port at either end), matched
     - 1,051
     - 1,066
   * - port paths, sign-off slower than the tool, worst
     - 9.6 ps (``pt_in_data[81]`` to the first pass-through stage)
     - 10.2 ps (the same path)
   * - all other paths, sign-off slower than the tool, worst
     - 6.3 ps
     - 6.3 ps
   * - median difference, port paths / others
     - 0.0 / -4.4 ps
     - +0.7 / -4.4 ps

The pass-through inputs have the longest port nets of the block, and they now set the gap.
``RECOVERY_PORT_MARGIN`` falls from 60 to 30 ps, the general 20 ps plus that gap rounded up. The
comparison covers the functional mode at SS only, on setup; the shift mode's port paths have
over 4 ns of slack.
