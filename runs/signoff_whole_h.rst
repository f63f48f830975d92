Whole run of commit 926bcd7
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 926bcd7 (M7 straps at
10 um, chains reordered by clock leaf, pass-through fences), both configurations side by side
with 7 cores each. The flow to both GDS files took 9 minutes and its layouts were bit for bit
those of the development build (the same DEF hashes). The run was stopped after 1 hour 50
minutes, once the A-step had failed slack and electrical and the fix had been made, so that the
next whole run could start. The two constraint audits of the functional mode at SS, and the
clocks, sdc, constrained, exceptions, routing, goals and record checks had not ended on either
configuration, so the run has no verdict.

Checks that ended::

   A-step  PASS  lock design bench coverage size structure equiv rtl mutants gatesim lvs
                 placement drc crossings power grid parasitics corners ir
           FAIL  electrical   11 of 13 items passed
                   fail slew/func/SS: 1 pins over; worst remap21482/B 0.3273 ns (at most 0.32)
                   fail slew/shift/SS: the same pin
           FAIL  slack        33 of 39 items passed
                   fail hold/func/SS: -0.002518 ns, scan_in[9] to u_park.ahead_record[52]$_DFFE_PP_/SI
                   fail hold/func/TT: -0.001158 ns, the same path
                   fail hold/func/FF: -0.004275 ns, pt_in_data[99] to u_passthrough.stage1_data[99]$_DFF_P_/D;
                                      3 of 32960 endpoints miss
                   and the same three in the shift mode
   B-step  PASS  lock design bench coverage size structure equiv placement crossings frozen
                 lvs rtl grid gatesim mutants drc power macros ir electrical parasitics
                 slack (39 of 39) corners

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - Rail
     - A-step, worst (mV, %)
     - B-step, worst (mV, %)
     - Worst point
   * - VDD
     - 11.0, 1.57%
     - 11.3, 1.62%
     - park store supply pins (215.6, 32.0)
   * - VSS
     - 14.3, 2.04%
     - 14.7, 2.11%
     - park store supply pins (215.6, 31.6)

The workload drew 113 mW on the A-step and 116 mW on the B-step. The park store is still the
worst point, but its drop fell from 20.5 to 14.3 mV on VSS with the M7 straps at 10 um; the next
worst points are the map SRAM 1 (8.2 mV) on VSS and bank 5 (5.2 mV) on VDD.

Diagnosis of the A-step misses
------------------------------

Both hold misses are input ports into their first register, with no logic between::

   pt_in_data[99] (in)                           0.1970  (budget counts from the reference register, 0.1879)
   input916/Y (BUFx3_ASAP7_75t_L)               0.2163
   u_passthrough.stage1_data[99]$_DFF_P_/D       0.2330  arrival
   clock at the register 0.2273 + uncertainty 0.0084 + hold 0.0016 = 0.2373 required, slack -0.0043

The register is clocked 39 ps after the reference register of the port budgets, and the path
from the pin is a port buffer and a short wire. The layout tool's hold repair at the route stage,
which keeps 15 ps of margin, read these paths on its estimated wires as met. The slew miss is one
input pin of a rebuilt logic cell, 2% over the limit, which the route stage's repair also read
under its 10% margin.

The fix is an ECO stage on the routed A-step layout (``make route-eco``), the same rounds that
take the B-step to 888.8 ps, run under the A-step constraints, on extracted wires, with a hold
margin of 10 ps and the slew margin of placement and routing. On the layout of commit ef02182 it
took one round, added 356 hold buffers and touched 427 instances (0.46%), and the layout tool
then read setup +22.2 ps and hold +14.3 ps. The B-step had passed the same paths because its
ECO round had already repaired hold on extracted wires.
