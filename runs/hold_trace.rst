Hold repair on the SRAM write data
==================================

The release A-step holds 3,802 hold cells. Counted by ``scripts/cell_breakdown.py`` on the release
run's final netlist, 1,183 chains end in other logic, 468 on register data inputs and 425 on scan
inputs. The same script reads 1,094 chains in other logic, the figure that ``runs/cell_breakdown.rst``
gives for commit 407c650, on the release run's database after the repair on the global routes.

Trace
-----

Each hold buffer that ends a chain was timed on the release run's final database with the
sign-off run's SS and FF parasitics, by the worst hold path through its output at each corner.
The chains in other logic end, by that path, at these endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint of the worst path
     - Chains
   * - table banks, write data (``u_table.g_bank[*].u_bank.u_macro``)
     - 906
   * - map 1, write data
     - 104
   * - ingress descriptor registers
     - 45
   * - hazard set registers
     - 37
   * - pass-through registers
     - 18
   * - park store
     - 14
   * - others
     - 17

So the table unit's chains sit on the write data of the banks, behind the multiplexers that merge
the install words into the bucket. Only 168 of the chains in other logic were put in by the
repair after the tree; the rest came from the repair on the global routes (355, 1 and 1,273 cells
in its three hold passes) and the A-step ECO. A typical path at FF::

   194.7  u_install.word[3627]$_DFFE_PP_/CLK   (clkbuf_leaf_156_clk, 8 levels)
   315.8  u_table.g_bank[4].u_bank.u_macro/wd_in[43]   (data arrival, 24.4 ps of it hold cells)
   225.7  u_table.g_bank[4].u_bank.u_macro/clk  (clkbuf_memory_7)
     8.4  clock uncertainty
    -6.9  clock reconvergence pessimism (the trees part after the first level)
    55.0  library hold time (50 ps, derated by 1.10)
    33.6  slack (MET)

The hold requirement at a bank's write data is the SRAM's 50 ps of hold with its 1.10 derate,
plus the uncertainty, plus the bank clock's lead over the install registers. Over the 906 table
chains the bank clock reaches the macro 15.6 to 46.8 ps after the launching register (median 31.7
ps) at FF. Of that, about 15 ps is the 0.95 and 1.05 derate on the roughly 150 ps of tree that the
two do not share, and 8 ps is the SRAM's own buffer, which drives the 25 fF pin more slowly than a
leaf drives its registers. The same cone is the setup-critical path of the block: at the first
global route the worst setup endpoints are the banks' write data (-32.7 ps), from the bank select
``u_hash.s2_bank``. Setup repair there sizes the merge logic up, and the hold repair that follows
pads the install words again.

At FF on the sign-off parasitics, with the chain's own delay taken off the worst path through it,
98 of the 906 table chains would miss hold, 310 would meet it by less than the 15 ps repair
margin, and 498 would meet it by more. That last figure is an estimate: it leaves out the change
of load when the cells go. 214 of the 1,141 chains in other logic would meet at SS and miss only
at FF.

Cause and fix
-------------

The cause is the tree: a deep tree whose branches share only the root, under derates that charge
a tenth of the unshared latency, on a path whose endpoint needs 55 ps of hold. The fast corner and
the 15 ps margin add to it but are common to all paths. ``flow/cts.tcl`` now builds the tree from
BUFx8 to BUFx24 with a BUFx24 root (``runs/clock_tree_plan.rst``), 7 levels and about 36 ps less
latency at SS. The repair margins are unchanged.

Two other fixes were tried and dropped. A BUFx24 on each SRAM clock pin clocks the banks sooner,
but setup on the write data then closed at 0.0 ps and the repair after the tree put in 2,143 hold
cells instead of 1,847. A tree with larger leaves (32 pins within 50 um) put in 1,598 after the
tree but 2,037 more on the global routes.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Release tree
     - New tree
   * - after the clock-tree repair
     - 1,847
     - 1,670
   * - after the repair on the global routes, in the database
     - 3,451
     - 2,249
   * - chains ending in other logic, same database
     - 1,094
     - 259
   * - chains on register data inputs and scan inputs, same database
     - 418 and 379
     - 491 and 596
   * - WNS setup and hold after the repair on the global routes
     - +8.2 and +15.0 ps
     - +7.5 and +15.0 ps

Both columns were built from the release placed database at 4 threads. The release column was
run again from the release run's clock-tree database.

Not done
--------

Detailed routing, the A-step ECO and sign-off were not run on the new tree, so the final hold cell
count and the hold WNS at FF on extracted wires are not known. Scan-input chains rose from 379 to
596. Scan hops between leaves fell from 1,222 to 620, but hops within one leaf that sit behind
hold cells rose from 385 to 725, on leaves that drive more flops over a wider area. That was not
traced. The chain trace was made on the release
layout only, not on the new one.

Release 1.1: scan hops between gated branches
---------------------------------------------

With the clock gates of release 1.1 the routed A-step of commit 8793e05 held 7,239 hold cells
against 3,802 in release 1.0. ``scripts/cell_breakdown.py`` on that run's final netlist sorts the
3,560 chains by the pin they end on (1,820 scan inputs, 1,193 register data inputs, 546 other
logic, one SRAM input) and the scan hops by the clock branches of their two flops:

.. list-table:: Scan hops on the final netlist of the run of 8793e05
   :header-rows: 1

   * - Hop
     - Hops
     - Behind buffers
   * - within one clock leaf
     - 13,200
     - 541
   * - between leaves under one gate
     - 67
     - 11
   * - between leaves of the free tree
     - 352
     - 95
   * - between leaves under different gates, or a gate and the free tree
     - 1,634
     - 1,485

So nine in ten hops between gated branches needed hold repair, against one in four between free
leaves. A gated branch parts from the tree at its gate, which the tree builder places high up,
so two flops under different gates share little of the tree, and the 5% derate on the rest
outweighs their clock-to-output in a shift path with no logic. Stitching by location crossed
between gates 1,634 times, because the groups of neighbouring gates are placed interleaved.

``flow/scan_stitch.tcl`` now orders the flops of each chain's stripe with each gate's flops as
one group at their centre. Each column below was built by ``make final eco-final`` at 8 threads
from a clean build folder; the first is commit c7d395d, the second 6bad7d5. A third variant,
with each gate's group cut into bands of 20 um to keep the hops short, was built and not kept.

.. list-table:: Routed A-step, final netlist
   :header-rows: 1

   * - Figure
     - c7d395d (by location)
     - 6bad7d5 (by gate)
     - bands of 20 um
   * - cells without fill, decap and taps
     - 75,543
     - 75,014
     - 77,763
   * - hold cells
     - 6,964
     - 5,106
     - 9,008
   * - chains ending on scan inputs
     - 1,908
     - 935
     - 1,384
   * - chains ending on register data inputs
     - 1,244
     - 1,195
     - 1,482
   * - chains ending in other logic
     - 890
     - 531
     - 1,605
   * - scan hops under different gates (behind buffers)
     - 1,717 (1,462)
     - 506 (352)
     - 1,116 (918)
   * - setup repair buffers
     - 7,395
     - 9,040
     - 7,369
   * - placed wire length (legalized HPWL)
     - 1,389,713 um
     - 1,444,795 um
     - 1,417,957 um
   * - B-step ECO, instances touched
     - 1.05%
     - 0.22%
     - 1.78%

The chains on scan inputs fall by half in both variants that group by gate. The other counts
move by more than that between layouts that differ only in their scan order: chains in other
logic range from 531 to 1,605 and setup buffers from 7,369 to 9,040. A single build of each
therefore shows the cause and the direction of the fix, not its size. The chains in other logic
were not traced again on these layouts; on release 1.0 they ended on the banks' write data
(above), and that cause is unchanged by the gates.

Release 1.1 layout: every chain traced
--------------------------------------

``make hold-trace`` times the routed A-step with its own parasitics in four sessions, one for
each mode at SS and at FF, and takes for the last cell of every hold chain the worst hold path
through it (``scripts/hold_trace.tcl``). ``scripts/hold_trace.py`` then sorts the chains by the
endpoint of that path and counts a chain as needed where the path without the chain's delay would
lie under the repair's 15 ps margin in any of the four sessions, and as missed where it would fail
outright. That estimate leaves out the load of the removed cells. The layout traced was built at 8 threads
from commit 67acc0e, and its final DEF is byte-equal to the one that the candidate run of 451e9e5
built. The release run of dbd8142 keeps its cells, placement and wires and chose other
thresholds for some of them (``vt_recovery.rst``, Port paths), so the chains are the same; their
slacks were not traced again. It holds 5,106 hold cells that end in 2,853 chains.

.. list-table:: Hold chains of the release 1.1 A-step, by endpoint (skew: capture clock arrival
   minus launch clock arrival, worst of the four sessions)
   :header-rows: 1

   * - Endpoint
     - Chains
     - Skew median (ps)
     - Needed (under 15 ps)
     - Missed without the chain
   * - pass-through first stage, from ``pt_in_*``
     - 453
     - (port)
     - 441
     - 224
   * - ingress registers, from ``desc_*``
     - 406
     - (port)
     - 404
     - 396
   * - other registers and scan inputs, from ports
     - 10
     - (port)
     - 9
     - 5
   * - bank, map and park store write data
     - 439
     - 56 to 64
     - 273
     - 48
   * - scan inputs, from registers
     - 929
     - 51 to 57
     - 776
     - 66
   * - register data, from registers
     - 580
     - 48 to 63
     - 188
     - 10
   * - output ports, SRAM address and enables
     - 36
     - (mixed)
     - 1
     - 0
   * - total
     - 2,853
     -
     - 2,092
     - 749

There are three causes.

* Port inputs (859 chains). The specification's port budgets give every input a minimum delay of
  0 ps against the mean clock arrival at the registers, which the locked limits also hold (the
  SDC's ``-min`` may be no more than the first entry of ``input_pct``, which is 0). The capture
  register's clock then arrives later than the data by the early and late derates on about 390
  ps of tree at SS and its offset from the mean, so almost every such path needs 60 ps (pass-through)
  to 130 ps (ingress) of delay. This hold repair is the cost of the budget, and it stays.
* SRAM write data (439 chains). As in release 1.0, the bank clocks reach the macros 56 to 64 ps
  after the registers that launch the install words, and the SRAM's hold is 55 ps with its derate.
* Scan and register-to-register paths (1,509 chains). Their skews are those of neighbouring
  branches under the derate, and most of them are needed only for the margin: 964 lie under it
  without the chain and 76 would miss.

The repair puts the cells in at the clock tree and on the global routes, against estimated wires.
761 chains now have more than the 15 ps margin without their delay, so about a quarter of the
chains could come out on the routed layout. No removal step was built, because each removal
reroutes its net and the ECO stages keep to the instance budget.
