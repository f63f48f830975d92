Release 1.2 against release 1.1
================================

Release 1.1 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
dbd8142, repeated on a clean checkout of its release commit 60eb62a with byte-equal layouts
(``release_1_1.rst``). Release 1.2 is the same command on a clean checkout of commit 65aa9e2,
alone on the machine. Its record (``signoff.csv``, ``hold_removal_rounds.csv``,
``eco_rounds_a.csv``, ``eco_rounds.csv``), the layout picture and the routing density are
committed in b06877f, the release commit. The RTL, the constraints, the uncertainties, derates,
port budgets and the margins of the flow are those of 1.1, except the threshold recovery's
margin on port paths (below). The flow changed in these commits:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Record
   * - 3ec9f74
     - the locked limits with the die-area goal of the gated netlist, 76,500 to 78,100 um2
     - none
   * - 4dfa7a0
     - outline derived from the netlist at 48% and 2.2:1, channels sized by demand, every
       second row pair of a channel blocked, bands by their horizontal track demand
     - ``floorplan_1_2.rst``
   * - 64125bb
     - scan ports moved to the ends of their chains
     - ``floorplan_1_2.rst``
   * - 2e77633
     - the threshold recovery keeps 30 ps on port paths instead of 60
     - ``vt_recovery.rst``
   * - 7a78184
     - hold removal stage ahead of the A-step ECO rounds
     - ``hold_removal.rst``
   * - 65aa9e2
     - the IR-drop feed points on the M9 straps of the new outline (the VDD column at x =
       410.36 um had no strap left)
     - this record

The builds on the way are rows of ``README.rst``. Every build ran at 8 threads. The final DEFs
of both steps in the release run are byte-equal to those of the development build of 7a78184.

The release run
---------------

The flow to both GDS files and their views took about 13 minutes on 8 threads, and the whole
target 1 hour 53 minutes (6,807 s) with the two sign-off runs side by side on 7 cores each and
the own checks. make ended with status 0. From its log::

   SIGNOFF PASS daetra_slb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS daetra_slb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   reset_x: pass; 0 of 11 outputs unknown after reset
   scan_shift: pass; 16 chains, 15269 flops, 1986 shift cycles
   slvt_share: pass; SLVT share 12.7% of 77380 cells (limit 35%)
   port_skew: pass; largest distance from the mean -9.7 ps (core_clk at typical in func), limit 30 ps
   congestion: pass; busiest channel channel_2 at 57.6% on M3 (bound 70%), 0 tracks of overflow in all regions
   eco_record: pass; 1 rounds, 232 instances touched of about 77,333 (0.30%), last WNS +15.8 ps, hold +14.3 ps, SLVT 12.74%

The B-step's own checks gave the same lines for scan shift and port skew, and an SLVT share of
12.7% of 77,423 cells. The lock check had no locked copy beside the clean checkout; ``signoff run
--only lock`` on the landing commit, beside one, passes on both configurations. The goals check
passed the die area of 77,265 um2 against the goal of 76,500 to 78,100 um2.

The repeat
----------

``make signoff`` without ``--record`` on a second clean checkout of b06877f, the release commit,
alone on the machine, gave the same verdicts: ``SIGNOFF PASS daetra_slb`` (28 passed) and
``SIGNOFF PASS daetra_slb_b`` (29 passed), the record check of each comparing 27 figures with
``runs/signoff.csv`` within 2% (``PASS record 27 of 27 items passed`` on each), every own check
passed with the same lines as the release run, and make ended with status 0 after 6,573 s. The
final DEFs of both steps are byte-equal to the release run's, and all 124 (A-step) and 129
(B-step) figures of the sign-off reports are equal.

Before and after
----------------

Release 1.1 figures are from its release run (dbd8142), release 1.2 figures from this run
(65aa9e2). Sign-off figures are the sign-off command's (``report.json`` of each step); cells by
kind are from ``scripts/cell_breakdown.py`` on the final netlists; channel use is from the
route stage's ``congestion.rpt`` (first global route, no reserve) and ``congestion_reserved.rpt``
(the route that guides the detailed router); power by kind sums the sign-off's per-instance
table by the same kinds; hold chains are from ``make hold-trace`` on the final A-step databases
(release 1.1 on the repeat's build and release 1.2 on the development build of 7a78184, both
byte-equal to their release runs).

.. list-table:: Outline and channels
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - die
     - 416.556 x 192.24 um, 80,078.7 um2
     - 412.344 x 187.38 um, 77,265.0 um2
   * - core
     - 412.236 x 187.92 um, 77,467.4 um2
     - 408.024 x 183.06 um, 74,692.9 um2
   * - aspect of the die
     - 2.17:1
     - 2.20:1
   * - starting utilization (floorplan check)
     - 46.3%
     - 48.02%
   * - channel widths, west to east
     - 20.95 um each
     - 17.06, 17.71, 30.35, 18.25, 17.17 um
   * - bands, south and north
     - 51.8 and 52.1 um
     - 47.5 and 51.5 um
   * - busiest layer of each channel, first global route (no reserve)
     - 30.9 (M6), 43.6 (M6), 75.4 (M3), 46.9 (M6), 28.3% (M6)
     - 31.4 (M6), 44.8 (M7), 57.6 (M3), 45.5 (M6), 28.6% (M6)
   * - centre channel, M2 to M7, no reserve
     - 49.4, 75.4, 55.6, 72.1, 59.4, 74.7%
     - 40.6, 57.6, 47.5, 55.3, 52.0, 56.1%
   * - centre channel, M2 to M7, with the reserve
     - 62.6, 87.6, 77.9, 92.2, 79.1, 87.6%
     - 54.5, 69.8, 67.5, 75.0, 70.4, 67.3%
   * - busiest channel layer with the reserve
     - 92.2% (centre, M5)
     - 75.0% (centre, M5)
   * - overflow, no reserve / with the reserve
     - 0 / 155 tracks
     - 0 / 1,644 tracks
   * - router violations, DRC
     - 0, 0
     - 0, 0

.. list-table:: Cells, final netlists
   :header-rows: 1

   * - Kind
     - 1.1 A-step
     - 1.2 A-step
     - 1.1 B-step
     - 1.2 B-step
   * - from synthesis
     - 52,224
     - 51,951
     - 52,224
     - 51,951
   * - port buffers
     - 1,651
     - 1,695
     - 1,651
     - 1,695
   * - SRAM clock buffers and clock tree
     - 1,460
     - 1,720
     - 1,460
     - 1,720
   * - hold repair
     - 5,106
     - 6,112
     - 5,106
     - 6,121
   * - setup buffering
     - 9,040
     - 9,967
     - 9,043
     - 10,001
   * - logic rebuilt by setup repair
     - 3,485
     - 3,926
     - 3,485
     - 3,926
   * - slew, capacitance and fanout repair
     - 2,042
     - 2,012
     - 2,042
     - 2,012
   * - total without fill, decap and taps
     - 75,014
     - 77,391
     - 75,017
     - 77,434

.. list-table:: Hold chains of the final A-step by the endpoint of their worst path (not needed by the trace's estimate)
   :header-rows: 1

   * - Cause
     - Release 1.1
     - Release 1.2
   * - data inputs, minimum input delay 0
     - 870 (15)
     - 1,058 (396)
   * - scan and register data inputs
     - 1,508 (541)
     - 1,601 (665)
   * - SRAM write data
     - 439 (164)
     - 459 (219)
   * - outputs, SRAM address and enables, gate enables
     - 36 (35)
     - 22 (16)
   * - all chains
     - 2,853 (755)
     - 3,140 (1,296)

.. list-table:: Power in the workload at TT, mW (sign-off)
   :header-rows: 1

   * - Kind
     - 1.1 A-step
     - 1.2 A-step
     - 1.1 B-step
     - 1.2 B-step
   * - registers
     - 10.068
     - 10.240
     - 10.470
     - 10.650
   * - clock tree
     - 5.539
     - 5.846
     - 5.770
     - 6.091
   * - logic from synthesis
     - 4.626
     - 4.535
     - 4.781
     - 4.687
   * - port buffers
     - 2.317
     - 2.265
     - 2.415
     - 2.361
   * - setup buffering
     - 0.596
     - 0.723
     - 0.612
     - 0.746
   * - hold repair
     - 0.369
     - 0.687
     - 0.382
     - 0.713
   * - clock gates and rebuilt logic
     - 0.154
     - 0.174
     - 0.159
     - 0.178
   * - everything but the SRAMs
     - 23.668
     - 24.470
     - 24.589
     - 25.425
   * - total with the specification's SRAM powers
     - 95.0
     - 95.8
     - 97.3
     - 98.2

.. list-table:: Timing and the rest (sign-off)
   :header-rows: 1

   * - Figure
     - 1.1 A-step
     - 1.2 A-step
     - 1.1 B-step
     - 1.2 B-step
   * - setup WNS, func, SS / TT / FF (ps)
     - +36.4 / +176.3 / +228.5
     - +36.2 / +117.1 / +143.2
     - +17.7 / +146.9 / +194.3
     - +14.5 / +85.6 / +113.6
   * - hold WNS, func, SS / TT / FF (ps)
     - +32.5 / +21.2 / +8.9
     - +39.5 / +22.6 / +14.1
     - +32.6 / +20.3 / +8.9
     - +39.5 / +22.6 / +14.1
   * - setup WNS, shift, SS / TT / FF (ps)
     - +4,747.3 / +5,143.4 / +5,370.1
     - +4,811.0 / +5,178.6 / +5,381.0
     - +4,747.3 / +5,143.4 / +5,370.1
     - +4,811.0 / +5,178.6 / +5,381.0
   * - hold WNS, shift, SS / TT / FF (ps)
     - +32.9 / +21.6 / +9.3
     - +39.6 / +22.9 / +14.5
     - +33.0 / +20.7 / +9.3
     - +39.6 / +22.9 / +14.5
   * - clock gate enables: setup at SS func / shift, hold at FF (ps)
     - +61.4 / +9,136.7 / +81.8
     - +48.2 / +9,123.5 / +80.5
     - +29.5 / +9,141.9 / +81.8
     - +25.2 / +9,137.6 / +80.5
   * - static IR drop, VDD / VSS
     - 1.50% / 1.92%
     - 1.55% / 1.83%
     - 1.54% / 1.98%
     - 1.60% / 1.89%
   * - SLVT share (own check's count)
     - 11.75%
     - 12.65%
     - 11.83%
     - 12.74%
   * - clock skew, mean register clock arrival at SS
     - 40.6 ps, 351.5 ps
     - 43.6 ps, 337.8 ps
     - 40.7 ps, 351.5 ps
     - 43.6 ps, 337.9 ps
   * - port-register skew (own check)
     - -18.3 ps
     - -9.7 ps
     - -18.4 ps
     - -9.7 ps

.. list-table:: ECO rounds, instances touched
   :header-rows: 1

   * - Step
     - Release 1.1
     - Release 1.2
   * - A-step on its routed database
     - 1 round, 57 (0.08%)
     - hold removal, 1 round, 1,561 buffers out (2.00%), then 2 ECO rounds, 923 and 171;
       2,655 in all, 3.40% of the 78,050 instances at the removal's start
   * - B-step
     - 1 round, 188 (0.25%)
     - 1 round, 232 (0.30%)

The worst functional setup path at SS of both steps still runs into the write data of a bank,
from the registered bank read decode (``u_hash.s2_read_onehot[2]`` to bank 4 on the A-step and to
bank 7 on the B-step). At TT and FF the worst setup path is now the read data of map 0 into
``u_map.s4_engine``, an SRAM path timed on the typical-only view (1.1: ``dec_tready`` into the
decision FIFO). The worst hold paths of both steps are scan hops into a flop's scan input, at FF
from ``u_passthrough.stage1_data[272]`` to ``stage1_keep[62]`` (1.1: the write data of bank 5).

Targets of release 1.2
----------------------

Met: ``SIGNOFF PASS`` on both steps with the die-area goal; the floorplan check's 48% within half
a point (48.02%) and 2.20:1; every channel under 70% on every layer at the first global route,
with no overflow and DRC 0; every own check; the SLVT share at most one point above 1.1 (12.65%
against 11.75%, 12.74% against 11.83%); IR drop within 3% per rail; the B-step ECO at 0.30%; the
B-step netlist equivalent to the A-step's and frozen; every margin of 1.1 kept, except the
recovery's port margin, which the comparison in ``vt_recovery.rst`` let fall from 60 to 30 ps.

Missed, each after three attempts, with the best figure and its cause:

- Cells in the routed A-step: 77,391 against at most 75,014. The attempts were the outline and
  channel blockage of 4dfa7a0 (78,635), one row pair in three blocked (78,038), and the hold
  removal (77,391). Against 1.1 the clock tree holds 260 more buffers (leaf buffers 1,293 against
  1,120, on the same sinks), setup buffering 927 more and rebuilt logic 441 more, and hold cells
  1,006 more. The clock tree and setup buffering moved by that much between the layouts on the
  way, whose only differences were the channel blockage pattern: the exploratory build with one
  row pair in three held 1,355 tree buffers.
- Hold cells: 6,112 against fewer than 5,106. The attempts were turning off the hold repair on the
  global routes, leaving hold to the repair on the routed database (which then put in
  3,953 buffers, 5.69% of instances, over the A-step budget), the hold removal stage at 60% of
  the budget (over the budget, 3,325 of 3,047), and the stage at 50% (6,112). The port inputs,
  whose minimum input delay is 0, hold 1,058 chains against 870 in 1.1; the A-step ECO rounds
  put 888 buffers on the pass-through inputs, which the rounds' two-corner timing reads at +1.1
  ps. The budget share left 664 buffers that the six scenes let go.
- Power of everything but the SRAMs: 24.470 mW (A) and 25.425 mW (B) against 23.668 and 24.589
  mW, 3.4% over. The clock tree (+0.31 mW, its 260 more buffers), the hold repair (+0.32 mW, most
  of it on the pass-through inputs, which toggle every cycle) and the registers (+0.17 mW) make
  up most of it. The attempts are the same three builds; the second and third were not measured
  at sign-off, and the build of 64125bb without the removal read 24.47 mW too.

Answers
-------

Outline. The generator derives the core from the synthesized netlist (10,423 um2 of cells with
the scan flops counted, 25,241 um2 of macros and an estimate of about 7,000 tap cells) at 48%
and a die of 2.2:1, records it (408.024 x 183.060 um), and stops when the recorded core gives
the netlist more than a quarter of a point off 48%. The shape keeps the row of channels and
lowers the bands: the macro row fixes 307.4 um of the width, so at 2.2:1 the channels get 100.6
um (1.1: 104.8 um) and the bands 99.1 um of height (1.1: 103.9 um). A narrower row of channels at
a lower aspect was not chosen, because the centre channel was the one over its bound.

Channels by demand. ``scripts/channel_demand.py`` counted the routed wires across each channel
of 1.1: the macro pins take few vertical tracks, since their wires leave on M5 to M7 over the
macros, and the centre channel's 330 wires on M3 at mid-height mostly joined cells placed inside
that channel (41% of its area). Sized by the global route's demand alone (17.06 to 30.35 um),
the centre channel filled with cells again and read 71.1% of M3. Blocking every second pair of
rows in each channel brought it to 57.6%; no channel is over 57.6% on any layer at the first
global route, with no overflow. The pair gaps stay at 2 um, the macros' pins are on M4 at their
channel edges, and the bands share the height by horizontal demand.

Placement of the bands. The west ends of both bands, beside map 0 and bank 0, are still nearly
empty, and so is the south band east of the control logic; the cookie unit fills the north band's
east end. The units that belong there (maps 0 and 1, banks 0 and 7) have few cells of their own,
the cells fill under a third of the bands even at 48%, because the macros are 70% of the counted
area, and moving cells out would lengthen the wires of the units around the centre. The floorplan
cause that the placer showed was the centre channel taking cells, which the row blockages fix. A
density-limited blockage was tried first and emptied the channels, which broke the park loop by
199 ps.

Hold removal. ``make hold-removal`` times both modes at SS, TT and FF on extracted wires, takes
out buffers whose paths keep the 15 ps margin without them, reroutes, times again and puts back
what any scene needs; it counts against the A-step ECO's 4% with the rounds after it. In the
release run it took out 1,561 buffers and put back none; the ECO rounds then added 888,
mostly on the pass-through inputs. Buffers between a data input and its first register stay,
as the budgets' minimum delay of 0 is read differently by single-corner sessions and by the
rounds.

Scan chain heads. The scan ports now stand on the south edge beside the first and last flop of
their chains (within 0.56 um in x). With that, sign-off read the port paths at most 10.2 ps
slower than the layout tool, so the recovery's extra margin on port paths fell from 40 to 10 ps.
The port margin is still needed for the pass-through inputs, whose nets are the longest ports
of the block.

Further runs and open items
---------------------------

- ``make views-readback`` and ``make views-readback-b`` were run on the release run's build
  folder after the run, and pass: every representative port fits its budget in the views and
  in the netlist, and the slow views read the port slacks at most 24.7 ps (setup) and 27.2 ps
  (hold) better than the netlist with its SPEF on the A-step, 26.8 and 29.4 ps on the B-step,
  both at ``pt_in_data[260]`` (1.1: 25.7 and 28.4 ps, 27.6 and 30.3 ps).
- ``make hold-removal-bad`` on the release layout: it forced out 20 buffers that the selection keeps (spare at most 3.7 ps by
  its estimate) and put back 19, so the check's expectation of 20 failed. After the reroute the
  twentieth left no end newly under its margin in any of the six scenes, whose hold WNS came out
  as before the stage, so the stage kept it out; the check was written on the release 1.1
  layout, where all 20 came back. One setup end in ``func`` at SS (``u_map.s4_engine[6]``, +9.9
  to +7.5 ps) was not traced to a removed buffer and was handed to the ECO rounds. Whether the
  check should accept a forced-out buffer that no scene needs is open.
- The reserved global route, which guides the detailed router, reads 1,644 tracks of overflow
  (1.1: 155). In the narrower channels the 4 um strips with 40% of M4 to M6 held back on each pin
  edge cover almost half the channel. The detailed route ends with no violation.
- The mutants stay at 90% and 90% in control logic, with the three survivors of 1.1 unproved and
  untested, since the testbench is locked; the testbench's pending list holds its one row.
- The park read-ahead keeps its exact gate enables, as in 1.1.
- SRAM timing, power and IR drop rest on the typical-only views and the specification's powers,
  so they are estimates.
