Release 1.1 against release 1.0
================================

Release 1.0 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
47b5e3a (``signoff_whole_i.rst``). The candidate of release 1.1 is the same command on a clean
checkout of commit 8793e05, with the flow on 8 threads and both sign-off configurations side by
side on 7 cores each. Its layouts were bit for bit those of the development build of the same
scripts. The flow to both GDS files and their views took about 11 minutes, and the A-step's
sign-off 2 hours 47 minutes. The verdict of the A-step::

   SIGNOFF FAIL daetra_slb (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ERROR rtl          0 of 1 items passed, 62 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The RTL-to-netlist check reads the RTL with Yosys, which took the decision FIFO, an unpacked
array whose entries are written on 16 gated clocks, for a memory cell that the check cannot
model. Commit 48d06a2 makes the FIFO a packed array; the locked testbench passes on it with the
same figures, and ``signoff run --only rtl`` on its synthesized netlist passed (232 of 48,988
compare points rest on random cycles, as 227 did in 1.0). The B-step's run failed the same check, and after 2 hours 45 minutes, with 20
checks passed, it was ended by the machine's out-of-memory killer, while two more sign-off runs
of some checks had been started beside it on the same machine. Its constraint checks
(constrained, exceptions, sdc), IR drop, clocks, routing and goals did not end, and its record
was not written. The A-step run wrote its figures into ``runs/signoff.csv`` (``--record``); the
B-step's rows there are still those of release 1.0. The own checks passed on both layouts:
reset (0 of 11 outputs unknown), scan shift (16 chains, 15,269 flops), SLVT share, port-register
skew (+16.5 ps), the ECO record, and channel congestion with ``congestion_channel_2`` pending.

So these layouts are not signed off, and release 1.1 is not declared. Everything else that the
A-step run judged passed, and the B-step's timing, electrical, power, DRC, LVS, equivalence and
frozen checks passed before its run ended. The figures below are those of this run; the next
whole run, on the packed FIFO, rebuilds both layouts.

Every figure below is from one of these two runs: the sign-off command's report, the final
netlists counted by ``scripts/cell_breakdown.py``, the per-instance power of the sign-off run
split by ``scripts/power_breakdown.py`` (the same script and method on both releases), and the
flow's own stage logs where a row says so.

Cells
-----

Counted in the final netlists, fill, decap, tap and end cells left out. The B-step ECO of 1.1
resized, swapped and moved cells and added none, so the B-step has the A-step's count.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 A-step
     - 1.1 A-step
     - 1.1 B-step
   * - cells of synthesis still in the netlist
     - 67,379
     - 52,760
     - 52,760
   * - port buffers
     - 1,680
     - 1,670
     - 1,670
   * - clock tree buffers, SRAM clock buffers
     - 1,123, 11
     - 1,783, 11
     - 1,783, 11
   * - hold repair
     - 3,802
     - 7,239
     - 7,239
   * - setup repair, buffering
     - 13,718
     - 8,870
     - 8,870
   * - setup repair, logic rebuilt
     - 4,447
     - 2,520
     - 2,520
   * - slew, capacitance and fanout repair
     - 170
     - 1,846
     - 1,846
   * - tie cells
     - 6
     - 7
     - 7
   * - total
     - 92,336
     - 76,706
     - 76,706
   * - after synthesis
     - 70,869
     - 54,655
     - 
   * - registers, of them behind clock gates
     - 15,267, none
     - 15,275, 9,791 behind 178 gates
     - the same

The gates removed the hold multiplexers of the gated registers, 16,214 cells at synthesis.
Setup buffering fell by 4,848, because the placer no longer buffers while it spreads and the
bank read decode now starts from a register. Hold repair doubled: 1,820 of its chains end on a
scan input and 1,193 on a register's data input. Each clock gate has a subtree of its own, so
the registers of one unit hang on many more leaves, and 2,053 scan hops now run between leaves
(1,222 in 1.0), 1,591 of them behind hold buffers. The chains were reordered leaf by leaf as
before; that gated leaves are not balanced against each other as closely as free ones was not
traced further. The slew repair grew with the ``scan_en`` tree, whose slew the ECO rounds now
repair on the routed wires (``scan_en_slew.rst``).

Power
-----

Power of everything but the SRAMs at TT in the workload, in mW. The sign-off command's total
adds the SRAM powers of the specification, 71.3 mW on both releases.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 A-step
     - 1.1 A-step
     - 1.0 B-step
     - 1.1 B-step
   * - clock tree buffers
     - 10.788
     - 6.485
     - 11.249
     - 6.757
   * - register clock pins (clock gates included in 1.1)
     - 19.746
     - 7.177
     - 20.593
     - 7.483
   * - registers, the rest
     - 2.980
     - 3.028
     - 3.087
     - 3.129
   * - combinational logic of synthesis
     - 3.690
     - 3.520
     - 3.808
     - 3.633
   * - port buffers
     - 2.442
     - 2.466
     - 2.542
     - 2.571
   * - repair: hold, setup buffering, logic rebuilt, slew
     - 0.161, 1.649, 0.106, 0.218
     - 0.510, 0.604, 0.050, 0.739
     - 0.171, 1.698, 0.107, 0.227
     - 0.528, 0.622, 0.051, 0.765
   * - everything but the SRAMs
     - 41.781
     - 24.578 (-41.2%)
     - 43.482
     - 25.539 (-41.3%)
   * - leakage, of it SLVT
     - 0.463, 0.364
     - 0.238, 0.151
     - 
     - 0.239, 0.152

By unit, the write queue fell from 10.531 to 0.754 mW on the A-step, the decision unit from
3.206 to 1.051 and the park logic from 3.194 to 0.411: their registers are now clocked only in
the cycles in which they load. The pass-through (8.750 mW), which loads every cycle and has no
enable, is now the largest unit.

Timing
------

Worst slack in ps from the sign-off run's timing reports, the worst of every path group. The
functional mode is timed at 925.9 ps on the A-step and 888.8 ps on the B-step, the shift mode at
10 ns on both, with the uncertainties, derates and port budgets of 1.0. Paths through the SRAMs
are estimates, because their timing views are typical only.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 A setup / hold
     - 1.1 A setup / hold
     - 1.0 B setup / hold
     - 1.1 B setup / hold
   * - func, SS
     - +30.5 / +15.1
     - +36.6 / +31.4
     - +18.1 / +15.5
     - +19.7 / +31.4
   * - func, TT
     - +160.0 / +13.4
     - +161.4 / +20.0
     - +146.9 / +13.5
     - +126.2 / +20.0
   * - func, FF
     - +216.8 / +5.8
     - +198.7 / +10.7
     - +188.3 / +5.8
     - +161.6 / +10.7
   * - shift, SS
     - +5,043.9 / +15.5
     - +5,154.7 / +31.4
     - +5,044.4 / +15.9
     - +5,154.7 / +31.4
   * - shift, TT
     - +5,318.3 / +13.8
     - +5,425.9 / +20.0
     - +5,318.6 / +13.9
     - +5,425.9 / +20.0
   * - shift, FF
     - +5,472.9 / +6.2
     - +5,571.9 / +11.1
     - +5,473.0 / +6.2
     - +5,571.9 / +11.1

The clock gates' enable checks form the path group ``clock_gating``. Its worst setup slack is
+65.1 ps at SS in the functional mode on the A-step and +28.0 ps on the B-step, and +9,133.6 ps
in shift on both; its worst hold slack is +82.0 ps at FF. The worst setup path of both steps in
1.0, from ``u_hash.s2_tcp`` through the bank read decode into the write data of a bank, now
starts from the registered decode (``u_hash.s2_read_onehot``), and is still the worst at SS:
+36.6 ps into bank 4 on the A-step against +30.5 ps in 1.0.

Threshold voltage and ECO
-------------------------

The threshold recovery stage of the A-step swapped 43,834 cells on the routed layout (SLVT to
LVT and LVT to RVT), with the B-step constraints and 20 ps of setup margin: SLVT fell from
23.19% to 10.37% of cells and the standard cells' leakage at TT from 1.786 to 1.630 mW with the
SRAMs (layout tool's report). The B-step ECO then needed one round.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - SLVT share, A-step / B-step (own check)
     - 22.2% / 22.4%
     - 10.4% / 10.4%
   * - A-step ECO stage
     - 1 round, 0.46%
     - 2 rounds, 64 and 2 instances, 0.09% (``eco_rounds_a.csv``)
   * - B-step ECO
     - 2 rounds, 0.89%
     - 1 round, 97 instances, 0.13% (``eco_rounds.csv``)

IR drop and clocks
------------------

On the A-step, static IR drop is 1.50% on VDD (10.5 mV) and 1.93% on VSS (13.5 mV), against
1.57% and 2.04% in 1.0, worst at the park store's supply pins as before; the clock-pin slew at TT
is 26.9 ps at worst (1.0: 22.6 ps, limit 60), on 15,275 register clock pins, and the sign-off's
port skew check passed. The B-step's IR drop and clocks were not judged, since its run ended.
Power in the workload with the SRAMs at the specification's powers is 95.9 mW on the A-step
(1.0: 113.1 mW).

What is still open
------------------

- Sign-off: the RTL-to-netlist check of both steps (fixed in 48d06a2, not yet run whole), and
  the B-step's constraint checks, IR drop, clocks and routing, which did not end.
- The outline stays as frozen, so the starting utilization is 46.3% (``signoff/pending``,
  ``floorplan_utilization``).
- The centre channel uses 76.5% of M3 at the first global route, over the own bound of 70%
  (``signoff/pending``, ``congestion_channel_2``); there is no overflow, and DRC passes.
- The mutant check passes its bars at 86.7% and 80% (1.0: 93.3% and 95%), with eight survivors
  that its prover could not try, since it cannot model the decision FIFO on 16 gated clocks. On
  the packed FIFO of 48d06a2 the prover runs, and CI on that commit scored 90% and 90% with 5
  survivors.
- The power figures rest on activity from a simulation without cell delays and on the SRAM
  powers of the specification, so they are estimates, as in 1.0.
