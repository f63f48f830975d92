Release 1.1 against release 1.0
================================

Release 1.0 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
47b5e3a (``signoff_whole_i.rst``). Release 1.1 is not signed off yet. Its candidates so far:

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Outcome
   * - 8793e05
     - ``make signoff`` on a clean checkout
     - A-step ``SIGNOFF FAIL``: the RTL check could not read the decision FIFO (``$mem_v2``),
       fixed by a packed array in 48d06a2. The B-step's run was ended by the out-of-memory
       killer while other runs shared the machine.
   * - ad7daf3
     - ``make signoff`` on a clean checkout
     - stopped in the threshold recovery stage, which read the loads of an unused full-adder
       carry output; fixed in c7d395d
   * - 451e9e5
     - ``make signoff`` on a clean checkout, first try
     - three gate-level runs found no verdict within the sign-off's 20 minutes while two more
       sign-off runs and a flow shared the machine; the same three commands, repeated by hand,
       passed in 104 to 194 s. Stopped.
   * - 451e9e5
     - ``make signoff`` on a clean checkout, second try, on 4 cores a configuration
     - A-step ``SIGNOFF PASS`` (28 passed). The B-step's sign-off process was ended by the
       out-of-memory killer after 9 checks had passed; ``signoff run signoff/daetra_slb_b.toml
       -j 7 -D flow=build/flow --record`` was then run again on the same build folder, beside the rest of the A-step run, and failed
       one item, below. Every own check passed on both layouts.
   * - 451e9e5
     - ``make signoff`` on a clean checkout, third try
     - the B-step's sign-off process was ended by the out-of-memory killer; stopped.

The final DEF of both steps was byte-equal in the three checkouts of 451e9e5, and equal to the
development build of the same scripts at 8 threads. One sign-off process of this layout holds
13 to 16 GB, so two ``make signoff`` runs side by side do not fit in the machine's 47 GB.

The B-step's miss::

   FAIL  slack        38 of 39 items passed, 3493 s
           fail setup/func/SS: -0.006797 ns (at least 0), scan_in[13] to u_control.counter[121]$_DFF_P_/SI; 1 of 33158 endpoints miss, by 0.006797 ns in all

The scan inputs sit at the west end of the south edge, and chain 13 starts in the second stripe
from the east, so the port drives about 360 um through two inverters and a buffer to its first
flop. The layout tool timed this path at +29.3 ps on the B-step's final database and parasitics,
and sign-off at -6.8 ps: the three repeaters are 13% slower in sign-off, on slews 20% higher,
because its extraction reads these long nets heavier. The threshold recovery stage had moved the
three repeaters from SLVT to RVT, since the tool gave the path more than its 20 ps margin, and the
B-step ECO saw nothing to repair. On the A-step the same path has +13.6 ps at sign-off.

Two fixes of ``flow/vt_recovery.tcl`` were built at 8 threads from the same routed A-step and
timed by ``signoff run --only slack,electrical`` on the development build. The run of 82d3003
covered the B-step and was stopped once its functional corners had ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - 451e9e5 (release run)
     - 82d3003: port-path cells not swapped
     - 9ed88d1: port-path cells keep 60 ps
   * - cells on port paths (of 75,003)
     - no rule
     - 6,418, none swapped
     - 6,418, swapped where 60 ps of setup slack remain
   * - swaps; SLVT after the stage
     - 42,651; 11.65%
     - 33,660; 12.12%
     - 39,728; 11.75%
   * - leakage at TT with the SRAMs (layout tool)
     - 1.6464 mW
     - 1.6545 mW
     - 1.6494 mW
   * - ``scan_in[13]`` repeaters; the path in the layout tool, B-step
     - RVT; +29.3 ps
     - SLVT; +136.3 ps
     - LVT; +97.2 ps
   * - B-step ECO
     - 2 rounds, 0.22%
     - 2 rounds, 0.25%
     - 1 round, 0.25%
   * - sign-off, B-step func setup at SS
     - -6.8 ps
     - +16.8 ps
     - +17.7 ps
   * - sign-off, B-step func hold at SS / TT / FF
     - +32.5 / +20.4 / +8.6 ps
     - +18.6 / +11.7 / +3.2 ps
     - +32.6 / +20.3 / +8.9 ps
   * - sign-off, A-step func setup at SS / hold at FF
     - +13.6 / +8.9 ps
     - not run
     - +36.4 / +8.9 ps

Keeping every port-path cell at its threshold cured the setup miss, but the hold buffers of the
pass-through inputs then stayed fast, and hold at FF fell to +3.2 ps on ``pt_in_data[457]``. With
a margin of 60 ps on port paths, 40 ps over the other cells' and above the 36 ps gap that the
scan input showed, those buffers move up again while the scan input's repeaters stop at LVT.
On 9ed88d1 the slack and electrical checks pass on both steps, in both modes at SS, TT and FF.
The B-step's run failed only the pending row of this miss, which the command asks to remove
since nothing fails under it, so the row was removed. A whole ``make signoff`` on 9ed88d1 has not
been run.

Every figure below is from the second run of 451e9e5 (A-step) and its B-step run on the same
build folder, unless a line names another source: the sign-off command's report, the final
netlists counted by ``scripts/cell_breakdown.py``, the per-instance power of the sign-off run
split by ``scripts/power_breakdown.py`` (the same script and method on both releases), and the
flow's own stage logs where a row says so. The 1.0 figures are those of the run of 47b5e3a.

Cells
-----

Counted in the final netlists, fill, decap, tap and end cells left out. The B-step ECO added one
buffer and otherwise resized, swapped and moved cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 A-step
     - 1.1 A-step
     - 1.1 B-step
   * - cells of synthesis still in the netlist
     - 67,379
     - 52,224
     - 52,224
   * - port buffers
     - 1,680
     - 1,651
     - 1,651
   * - clock tree buffers, SRAM clock buffers
     - 1,123, 11
     - 1,449, 11
     - 1,449, 11
   * - hold repair
     - 3,802
     - 5,106
     - 5,106
   * - setup repair, buffering
     - 13,718
     - 9,040
     - 9,041
   * - setup repair, logic rebuilt
     - 4,447
     - 3,485
     - 3,485
   * - slew, capacitance and fanout repair
     - 170
     - 2,042
     - 2,042
   * - tie cells
     - 6
     - 6
     - 6
   * - total
     - 92,336
     - 75,014
     - 75,015
   * - after synthesis (sign-off's count)
     - 70,869
     - 54,706
     -
   * - registers, of them behind clock gates
     - 15,267, none
     - 15,275, 9,791 behind 178 gates
     - the same

The gates removed the hold multiplexers of the gated registers, about 16,200 cells at synthesis.
Setup buffering fell by 4,678, because the placer no longer buffers while it spreads and the
bank read decode now starts from a register. Hold repair rose by 1,304. On the first gated
layout (8793e05) it had reached 7,239, because scan hops between the branches of different clock
gates share little of the tree; stitching each gate's flops together took it to 5,106, and
``hold_trace.rst`` traces every chain of this layout to its endpoint. The slew repair grew with
the ``scan_en`` tree, whose slew the ECO rounds now repair on the routed wires
(``scan_en_slew.rst``).

Power
-----

Power of everything but the SRAMs at TT in the workload, in mW, split by
``scripts/power_breakdown.py report`` on each sign-off run's per-instance table. The sign-off
command's total adds the SRAM powers of the specification, 71.3 mW on both releases.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 A-step
     - 1.1 A-step
     - 1.0 B-step
     - 1.1 B-step
   * - clock tree buffers
     - 10.788
     - 5.539
     - 11.249
     - 5.770
   * - register clock pins (clock gates included in 1.1)
     - 19.746
     - 7.176
     - 20.593
     - 7.483
   * - registers, the rest
     - 2.980
     - 2.974
     - 3.087
     - 3.073
   * - combinational logic of synthesis
     - 3.690
     - 3.391
     - 3.808
     - 3.500
   * - port buffers
     - 2.442
     - 2.307
     - 2.542
     - 2.404
   * - repair: hold, setup buffering, logic rebuilt, slew
     - 0.161, 1.649, 0.106, 0.218
     - 0.354, 0.592, 0.071, 1.211
     - 0.171, 1.698, 0.107, 0.227
     - 0.367, 0.608, 0.071, 1.257
   * - everything but the SRAMs
     - 41.781
     - 23.615 (-43.5%)
     - 43.482
     - 24.533 (-43.6%)
   * - leakage, of it SLVT
     - 0.463, 0.364
     - 0.258, 0.174
     -
     - 0.259, 0.175

By unit on the A-step, the write queue fell from 10.531 to 0.791 mW, the decision unit from
3.206 to 1.058 and the park logic from 3.194 to 0.448: their registers are now clocked only in
the cycles in which they load. The pass-through (8.447 mW), which loads every cycle and has no
enable, is the largest unit. The slew repair's power grew with the ``scan_en`` tree and the
repeaters of the port nets.

Timing
------

Worst slack in ps from the sign-off run's timing reports: the setup and hold items of each mode
and corner, which cover every register and SRAM endpoint, inputs included. The functional mode is
timed at 925.9 ps on the A-step and 888.8 ps on the B-step, the shift mode at 10 ns on both, with
the uncertainties, derates and port budgets of 1.0. Paths through the SRAMs are estimates,
because their timing views are typical only.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 A setup / hold
     - 1.1 A setup / hold
     - 1.0 B setup / hold
     - 1.1 B setup / hold
   * - func, SS
     - +30.5 / +15.1
     - +13.6 / +32.5
     - +18.1 / +15.5
     - -6.8 / +32.5
   * - func, TT
     - +160.0 / +13.4
     - +155.2 / +21.2
     - +146.9 / +13.5
     - +133.9 / +20.4
   * - func, FF
     - +216.8 / +5.8
     - +223.0 / +8.9
     - +188.3 / +5.8
     - +194.3 / +8.6
   * - shift, SS
     - +5,043.9 / +15.5
     - +4,747.3 / +32.9
     - +5,044.4 / +15.9
     - +4,747.3 / +32.9
   * - shift, TT
     - +5,318.3 / +13.8
     - +5,143.4 / +21.6
     - +5,318.6 / +13.9
     - +5,143.4 / +20.8
   * - shift, FF
     - +5,472.9 / +6.2
     - +5,370.1 / +9.3
     - +5,473.0 / +6.2
     - +5,370.1 / +9.0

The worst functional setup path at SS on both steps is now the scan input ``scan_in[13]`` into
the first flop of its chain (above). The clock gates' enable checks form the path group
``clock_gating``. On the A-step its worst setup slack is +61.3 ps at SS in the functional mode
and +9,136.6 ps in shift, and its worst hold slack +81.8 ps at FF; on the B-step +29.5 ps, +9,141.9 ps and +81.8 ps. The
worst setup path of both steps in 1.0, from ``u_hash.s2_tcp`` through the bank read decode into
the write data of a bank, now starts from the registered decode (``u_hash.s2_read_onehot``).

Threshold voltage and ECO
-------------------------

The threshold recovery stage of the A-step swapped 42,651 cells on the routed layout (SLVT to
LVT and LVT to RVT), judged under the B-step constraints with 20 ps of setup margin: SLVT fell
from 24.32% to 11.65% of cells and the standard cells' leakage at TT from 1.7995 to 1.6464 mW
with the SRAMs (layout tool's report). The B-step ECO then needed two rounds. Since 9ed88d1 the
stage keeps 60 ps of setup slack on port paths (above).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - SLVT share, A-step / B-step (own check)
     - 22.2% / 22.4%
     - 11.6% / 11.7%
   * - A-step ECO stage
     - 1 round, 0.46%
     - 1 round, 57 instances, 0.08% (``eco_rounds_a.csv``)
   * - B-step ECO
     - 2 rounds, 0.89%
     - 2 rounds, 165 and 1 instances, 0.22% (``eco_rounds.csv``)

IR drop and clocks
------------------

On the A-step, static IR drop is 1.50% on VDD (10.5 mV) and 1.92% on VSS (13.5 mV), against
1.57% and 2.04% in 1.0, worst at the park store's supply pins as before. The clock-pin slew at
TT is 26.5 ps at worst (1.0: 22.6 ps, limit 60) on 15,275 register clock pins; the sign-off's
mean clock latency is 351.5 ps and its skew 40.6 ps at SS, and its port skew check passed
(14.9 ps of 46.3 ps). On the B-step, IR drop is 1.54% on VDD (10.8 mV) and 1.98% on VSS (13.9 mV),
the clock-pin slew at TT 26.5 ps, and the port skew check passed. Power in the workload with the SRAMs at the
specification's powers is 95.0 mW on the A-step (1.0: 113.1 mW) and 97.3 mW on the B-step (1.0:
116.2 mW).

What is still open
------------------

- Sign-off: one whole ``make signoff`` of 9ed88d1 that ends with both verdicts, repeated on a
  second clean checkout within the record check's 2%. The B-step's setup miss of 6.8 ps is fixed
  there as far as the slack and electrical checks show. Each whole run needs the machine to itself.
- The outline stays as frozen, so the starting utilization is 46.3% (``signoff/pending``,
  ``floorplan_utilization``).
- The centre channel uses 75.4% of M3 at the first global route, over the own bound of 70%
  (``signoff/pending``, ``congestion_channel_2``); there is no overflow, and DRC passes.
- The mutant check scores 90% and 90% in control logic (1.0: 93.3% and 95%), with 5 survivors.
- 761 of the 2,853 hold chains have more than the repair margin without their delay
  (``hold_trace.rst``); no step removes them.
- The power figures rest on activity from a simulation without cell delays and on the SRAM
  powers of the specification, so they are estimates, as in 1.0.
