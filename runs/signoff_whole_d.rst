Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean checkout of commit 95c9235, with
``build`` linked to an empty folder. It built every stage to both GDS files, the views of the
A-step, the B-step ECO, and ran the sign-off command on the A-step, then the own checks on both
layouts. The whole target took 164 minutes; the A-step sign-off run took 140 of them, 80 in the
two constraint audits (shift, then func, at SS), which run on one core each. The B-step sign-off
run of the target was stopped and replaced by one started earlier with the same configuration
and ``--record`` on the same build (``--out build/signoff/b_parallel``), which is reported
below.

A-step verdict::

   SIGNOFF FAIL daetra_slb (not signed off): 27 passed; failed: clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 8402 s
           fail slew/func/TT: 80.197 ps (at most 60), u_passthrough.stage1_keep[29]$_DFF_P_/CLK;
           30 of 15267 pins over
           fail slew/shift/TT: the same pins

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack (39 of 39), electrical, sdc, constrained, exceptions and goals. The run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (A-step, sign-off)
     - SS
     - TT
     - FF
   * - Setup WNS, func
     - +25.7 ps
     - +156.1 ps
     - +212.3 ps
   * - Hold WNS, func
     - +16.5 ps
     - +8.2 ps
     - +3.1 ps
   * - Setup WNS, shift
     - +5,182 ps
     - +5,411 ps
     - +5,540 ps
   * - Hold WNS, shift
     - +16.9 ps
     - +8.6 ps
     - +3.5 ps

Other figures of the run: port skew 20.0 ps, clock skew 43.3 ps, clock latency 300 ps at SS,
power 112.9 mW (71.3 mW of it the SRAMs' stated powers), static IR drop 2.93% (20.5 mV)
against the 3% limit, 0 DRC violations and 0 router violations, 97,642 placed cells,
utilization 51.0%. The layout tool read setup at +17.0 ps and hold at +2.8 ps on the same
layout, so sign-off read setup 8.7 ps better.

The own checks passed on both layouts: reset (0 of 11 outputs unknown), scan shift (16 chains,
15,261 flops), SLVT share (23.5% A-step, 23.9% B-step), port skew (+25.8 ps A-step, +24.4 ps
B-step, limit 30 ps), congestion (channel 2 at 61.8% of M3) and the ECO record (1.52% of
instances touched).

B-step verdict (``--out build/signoff/b_parallel``, the same build)::

   SIGNOFF FAIL daetra_slb_b (not signed off): 26 passed; failed: power, ir, clocks
   FAIL  power        3 of 4 items passed
           fail period/clk: the workload test=workload runs clk at 0.926 ns, and the mode func
           signs it off at 0.8888 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed
           error run: the workload's power is not known
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 80.197 ps (at most 60), the same 30 pins as the A-step

The B-step passed frozen (6 of 6), equiv, rtl, gatesim, drc, lvs, routing, electrical, slack
(39 of 39) and goals (the period of 888.8 ps). Its setup WNS in func is +15.1 ps at SS,
+136.4 ps at TT and +192.1 ps at FF, hold +30.1, +18.5 and +3.4 ps; shift mode reads as the
A-step's. Port skew is 22.0 ps. The power check wants the workload at the period that the mode
signs off, so the B-step configuration now passes ``+period_ns=0.8888`` to the bench's workload
run; IR drop follows from that power and was not measured on the B-step in this run.

Diagnosis of the clock slew. All 30 pins are on one leaf net, ``clknet_leaf_77_clk``, at the
west end of the north band: its buffer drives 30 pass-through registers and the clock pins of
map 0 and bank 0, which the clock-tree stage hung on the leaf nearest each of them. The two
SRAM pins add 50 fF to 14 fF of register pins and 9.5 fF of wire. ``runs/sram_clock_buffers.rst``
records the fix.
