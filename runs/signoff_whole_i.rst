Release run, commit 47b5e3a
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 47b5e3a, with the
flow on 8 threads and both sign-off configurations side by side on 7 cores each. The flow to
both GDS files and their views took 9 minutes, the A-step ECO stage one round and the B-step
ECO two. The layouts were bit for bit those of the development build of the same scripts. The
sign-off runs took 2 hours 30 minutes (A-step) and 2 hours 31 minutes (B-step), most of it in
the two single-core constraint audits of each, and the whole target 2 hours 43 minutes with
the own checks; make ended with status 0. Both configurations signed off::

   SIGNOFF PASS daetra_slb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS daetra_slb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote ``runs/signoff.csv`` (``--record``,
25 figures of each configuration). The own checks of both layouts then passed: reset (0 of 11
control outputs unknown), scan shift (16 chains, 15,261 flops), SLVT share, port-register skew,
channel congestion and the ECO record.

Timing
------

Worst slack in ps. The functional mode is timed at 925.9 ps on the A-step and 888.8 ps on the
B-step, the shift mode at 10 ns on both. Paths through the SRAMs are estimates, because their
timing views are typical only.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A-step setup
     - A-step hold
     - B-step setup
     - B-step hold
   * - func, SS
     - +30.5
     - +15.1
     - +18.1
     - +15.5
   * - func, TT
     - +160.0
     - +13.4
     - +146.9
     - +13.5
   * - func, FF
     - +216.8
     - +5.8
     - +188.3
     - +5.8
   * - shift, SS
     - +5,043.9
     - +15.5
     - +5,044.4
     - +15.9
   * - shift, TT
     - +5,318.3
     - +13.8
     - +5,318.6
     - +13.9
   * - shift, FF
     - +5,472.9
     - +6.2
     - +5,473.0
     - +6.2

The worst setup paths at SS run from the flow hash's S2 registers into the write data of the
banks (bank 4 on the A-step, bank 6 on the B-step). The worst hold paths are the pass-through
inputs into their first stage, which the A-step ECO stage repaired after the run of commit
926bcd7 (``runs/signoff_whole_h.rst``).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - A-step
     - B-step
   * - static IR drop, VDD
     - 3%
     - 1.57% (11.0 mV)
     - 1.62% (11.3 mV)
   * - static IR drop, VSS
     - 3%
     - 2.04% (14.3 mV)
     - 2.11% (14.7 mV)
   * - worst point of both rails
     -
     - park store supply pins, (215.6, 31.6) on VSS
     - the same
   * - power in the workload, TT
     - recorded
     - 113.1 mW at 925.9 ps
     - 116.2 mW at 888.8 ps
   * - clock-pin slew, TT, both modes
     - 60 ps
     - 22.6 ps, 0 of 15,267 pins over
     - 22.6 ps
   * - port-register skew, SS (sign-off)
     - 5% of the period
     - 17.9 ps of 46.3
     - 17.9 ps of 44.4
   * - port-register skew (own check)
     - 30 ps
     - +22.4 ps
     - +22.4 ps
   * - data slew, SS
     - 320 ps
     - 279.6 ps
     - 279.6 ps
   * - DRC, LVS, routing
     - no fault
     - 0 violations, pass, 0 opens and shorts
     - the same
   * - cells, fill and taps left out
     - 100,000 (ceiling)
     - 92,336
     - 92,425
   * - SLVT share (own check)
     - 35%
     - 22.2%
     - 22.4%
   * - die area
     - 78,500 to 81,700 um2
     - 80,079 um2
     - 80,079 um2
   * - equivalence with the synthesized netlist
     - proved
     - 712 outputs, 15,267 registers, 2,451 macro inputs
     - the same
   * - frozen against the A-step layout
     - no change
     - not applicable
     - ports, logic, clock tree, pins, pin order and outline unchanged
   * - coverage, mutants
     - 90%, 85% (70% in control)
     - 100% of lines and branches; 93.3%, 95% in control
     - the same

The three surviving mutants are equivalent to the design; ``tb/README.rst`` gives the proofs,
which run outside the sign-off command (``make formal-survivors``), since its own equivalence
proof ended without a result on them.

What the run leaves out
-----------------------

The sign-off command's notes: the SRAMs are black boxes at LVS and DRC (the kit has no SRAM
layout) and their timing views are typical only; the DRC deck ran on 168 of the die's 840
windows and did not judge the 13 rules that stock blocks break too; power and IR drop use the
SRAM powers of the specification and activity from a simulation without cell delays; 227 of
48,964 compare points of the RTL check rest on 20,000 random cycles rather than a proof (the
cookie's S5 registers); the shift mode's crossings were not searched.
