Release 1.1 against release 1.0
================================

Release 1.0 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
47b5e3a (``signoff_whole_i.rst``). Release 1.1 is the same command on a clean checkout of commit
dbd8142, whose flow is that of 9ed88d1: both steps signed off, and every own check passed on
both layouts. Its record (``signoff.csv``, ``eco_rounds.csv``, ``eco_rounds_a.csv``) is
committed in 60eb62a, the release commit. The runs on the way:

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
   * - dbd8142
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout, alone on the machine
     - A-step ``SIGNOFF PASS`` (27 passed), B-step ``SIGNOFF PASS`` (28 passed), every own check
       passed on both layouts; make ended with status 0. This is the release run.
   * - 60eb62a
     - ``make signoff`` on a clean checkout, alone on the machine
     - A-step ``SIGNOFF PASS`` (28 passed), B-step ``SIGNOFF PASS`` (29 passed), the record
       check of each comparing 27 figures with the release record; every own check passed on
       both layouts; make ended with status 0. This is the repeat of the release run.

The final DEF of both steps was byte-equal in the three checkouts of 451e9e5, and equal to the
development build of the same scripts at 8 threads; the final DEFs of the release run are
byte-equal to the development build of 9ed88d1. One sign-off process of this layout holds 10 to
16 GB, so two ``make signoff`` runs side by side do not fit in the machine's 47 GB.

The release run
---------------

The flow to both GDS files and their views took 10.6 minutes on 8 threads. The two sign-off runs,
side by side on 7 cores each, took 3 hours 5 minutes (A-step) and 3 hours 3 minutes (B-step),
about 95 minutes of it in the single-core constraint audits of the functional and shift modes at
SS, and the whole target 3 hours 17 minutes with the own checks::

   SIGNOFF PASS daetra_slb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS daetra_slb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check does not apply in a checkout that has no locked copy beside it. Run on the release
commit where one is, ``signoff run --only lock`` passes on both configurations (3 of 3 and 2 of 2
items). The own checks of the same run::

   reset_x: pass; 0 of 11 outputs unknown after reset
   scan_shift: pass; 16 chains, 15269 flops, 1986 shift cycles
   slvt_share: pass; SLVT share 11.7% of 75003 cells (limit 35%)
   port_skew: pass; largest distance from the mean -18.3 ps (core_clk at slow in func), limit 30 ps
   congestion: pass; busiest channel channel_2 at 75.4% on M3 (bound 70%), 0 tracks of overflow in all regions; pending congestion_channel_2
   eco_record: pass; 1 rounds, 188 instances touched of about 75,200 (0.25%), last WNS +15.5 ps, hold +13.0 ps, SLVT 11.83%
   slvt_share: pass; SLVT share 11.8% of 75006 cells (limit 35%)
   port_skew: pass; largest distance from the mean -18.4 ps (core_clk at slow in func), limit 30 ps

The repeat
----------

``make signoff`` without ``--record`` on a second clean checkout of the release commit 60eb62a,
alone on the machine, gave the same verdicts, and its record check compared 27 figures of each
step with ``signoff.csv`` within 2%::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS daetra_slb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS daetra_slb_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The final DEFs, netlists and the A-step SPEF equal the release run's byte for byte, and every
figure of the two reports that the tables of this record quote (93 items of the A-step, 98 of
the B-step: slacks with their paths, IR drop, clock and electrical items, power, goals) is the
same to the last digit. The own checks printed the same lines as in the release run, and make
ended with status 0. The flow took 10.3 minutes on 8 threads, the sign-off runs 3 hours 4
minutes (A-step) and 3 hours 0 minutes (B-step), and the whole target 3 hours 16 minutes. The
lock check does not apply in that checkout, as above; ``signoff run --only lock`` on the commit
that records the repeat, beside the locked copy, passes on both configurations. An earlier
``make final eco-final`` at 8 threads on a clean checkout of 60eb62a had given the same layouts,
with GDS files that differ from the release run's only in the dates of their library and cell
headers.

The B-step miss of 451e9e5
--------------------------

The sign-off report's line::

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
     - 451e9e5 (candidate run)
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
since nothing fails under it, so the row was removed. The release run of dbd8142 gave the same
slacks on both steps.

Every figure below is from the release run of dbd8142, unless a line names another source: the
sign-off command's report, the final netlists counted by ``scripts/cell_breakdown.py``, the
per-instance power of the sign-off run split by ``scripts/power_breakdown.py`` (the same script
and method on both releases), and the flow's own stage logs where a row says so. The 1.0 figures
are those of the run of 47b5e3a.

Cells
-----

Counted in the final netlists, fill, decap, tap and end cells left out. The B-step ECO added three
buffers and otherwise resized, swapped and moved cells.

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
     - 9,043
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
     - 75,017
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
``hold_trace.rst`` traces every chain of the 451e9e5 layout, whose cells, placement and wires
the release layout keeps with other threshold choices, to its endpoint. The slew repair grew with
the ``scan_en`` tree, whose slew the ECO rounds now repair on the routed wires
(``scan_en_slew.rst``).

Power
-----

Power of everything but the SRAMs at TT in the workload, in mW, split by
``scripts/power_breakdown.py report`` on each sign-off run's per-instance table. The sign-off
command's total adds the SRAM powers of the specification, 71.4 mW on the A-step and 72.7 mW on
the B-step in both releases.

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
     - 2.975
     - 3.087
     - 3.074
   * - combinational logic of synthesis
     - 3.690
     - 3.412
     - 3.808
     - 3.522
   * - port buffers
     - 2.442
     - 2.317
     - 2.542
     - 2.415
   * - repair: hold, setup buffering, logic rebuilt, slew
     - 0.161, 1.649, 0.106, 0.218
     - 0.369, 0.596, 0.071, 1.213
     - 0.171, 1.698, 0.107, 0.227
     - 0.382, 0.612, 0.072, 1.259
   * - everything but the SRAMs
     - 41.781
     - 23.668 (-43.4%)
     - 43.482
     - 24.589 (-43.5%)
   * - leakage, of it SLVT
     - 0.463, 0.364
     - 0.262, 0.175
     -
     - 0.263, 0.176

By unit on the A-step, the write queue fell from 10.531 to 0.791 mW, the decision unit from
3.206 to 1.058 and the park logic from 3.194 to 0.448: their registers are now clocked only in
the cycles in which they load. The pass-through (8.470 mW), which loads every cycle and has no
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
     - +36.4 / +32.5
     - +18.1 / +15.5
     - +17.7 / +32.6
   * - func, TT
     - +160.0 / +13.4
     - +176.3 / +21.2
     - +146.9 / +13.5
     - +146.9 / +20.3
   * - func, FF
     - +216.8 / +5.8
     - +228.5 / +8.9
     - +188.3 / +5.8
     - +194.3 / +8.9
   * - shift, SS
     - +5,043.9 / +15.5
     - +4,747.3 / +32.9
     - +5,044.4 / +15.9
     - +4,747.3 / +33.0
   * - shift, TT
     - +5,318.3 / +13.8
     - +5,143.4 / +21.6
     - +5,318.6 / +13.9
     - +5,143.4 / +20.7
   * - shift, FF
     - +5,472.9 / +6.2
     - +5,370.1 / +9.3
     - +5,473.0 / +6.2
     - +5,370.1 / +9.3

The worst functional setup path at SS runs into the write data of a bank on both steps: on the
A-step from the registered bank read decode (``u_hash.s2_read_onehot[5]`` to bank 4), on the
B-step from the write queue's bank select (``u_install.bank_onehot[101]`` to bank 0). The worst
setup path of both steps in 1.0, from ``u_hash.s2_tcp`` through the bank read decode into the
write data of a bank, now starts from the registered decode. The worst hold paths are the
pass-through inputs at SS and TT and the write data of bank 5 at FF. The clock gates' enable
checks form the path group ``clock_gating``. On the A-step its worst setup slack is +61.4 ps at
SS in the functional mode and +9,136.7 ps in shift, and its worst hold slack +81.8 ps at FF; on
the B-step +29.5 ps, +9,141.9 ps and +81.8 ps.

Threshold voltage and ECO
-------------------------

The threshold recovery stage of the A-step swapped 39,728 cells on the routed layout (SLVT to
LVT and LVT to RVT), judged under the B-step constraints with 20 ps of setup margin, and 60 ps on
the 6,418 cells of port paths (above): SLVT fell from 24.32% to 11.75% of cells and the leakage
at TT from 1.7995 to 1.6494 mW with the SRAMs (layout tool's report). The B-step ECO then needed
one round.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - SLVT share, A-step / B-step (own check)
     - 22.2% / 22.4%
     - 11.7% / 11.8%
   * - A-step ECO stage
     - 1 round, 0.46%
     - 1 round, 57 instances, 0.08% (``eco_rounds_a.csv``)
   * - B-step ECO
     - 2 rounds, 0.89%
     - 1 round, 188 instances, 0.25% (``eco_rounds.csv``)

IR drop and clocks
------------------

On the A-step, static IR drop is 1.50% on VDD (10.5 mV) and 1.92% on VSS (13.5 mV), against
1.57% and 2.04% in 1.0, worst at the park store's supply pins as before. The clock-pin slew at
TT is 26.5 ps at worst (1.0: 22.6 ps, limit 60) on 15,275 register clock pins; the sign-off's
mean clock latency is 351.5 ps and its skew 40.6 ps at SS, and its port skew check passed
(14.9 ps of 46.3 ps). On the B-step, IR drop is 1.54% on VDD (10.8 mV) and 1.98% on VSS
(13.9 mV), the clock-pin slew at TT 26.5 ps, and the port skew check passed (14.9 ps of 44.4 ps).
Power in the workload with the SRAMs at the specification's powers is 95.0 mW on the A-step
(1.0: 113.1 mW) and 97.3 mW on the B-step (1.0: 116.2 mW).

What is still open
------------------

- The outline stays as frozen, so the starting utilization is 46.3% (``signoff/pending``,
  ``floorplan_utilization``).
- The centre channel uses 75.4% of M3 at the first global route, over the own bound of 70%
  (``signoff/pending``, ``congestion_channel_2``); there is no overflow, and DRC passes.
- The mutant check scores 90% and 90% in control logic (1.0: 93.3% and 95%), with 5 survivors;
  two carry the descriptions of 1.0 survivors that the proofs of ``make formal-survivors``
  settle, and three have no proof and no test (``survivor_proofs.rst``).
- 761 of the 2,853 hold chains have more than the repair margin without their delay
  (``hold_trace.rst``, traced on the layout of 451e9e5, whose placement and wires the release
  layout keeps, with other threshold choices); no step removes them.
- The power figures rest on activity from a simulation without cell delays and on the SRAM
  powers of the specification, so they are estimates, as in 1.0.
