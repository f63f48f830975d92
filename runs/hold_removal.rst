Hold buffer removal
===================

The routed A-step of release 1.1 holds 5,106 hold buffers in 2,853 chains. Hold repair runs after
the clock tree, on the global routes and in the A-step ECO rounds, each time against the wires it
has, and nothing took a buffer out once the wires were extracted. The trace of every chain
(``hold_trace.rst``) found that about 760 chains keep more than the repair margin without their own
delay. A new stage, ``make hold-removal`` (``flow/hold_removal.tcl``, ``flow/hold_scene.tcl``,
``scripts/hold_removal.py``), takes such buffers out of the routed database before the A-step ECO,
which now starts from its output.

How the stage works
-------------------

Round 0 extracts the routed database and lists every buffer named ``hold<N>`` with its master,
place, driver and loads, from which a removed buffer can be put back. One session for each mode
(``func``, ``shift``) and corner (SS, TT, FF) then reads the database with those parasitics and the
project's constraints as they are: the port inputs count from a minimum delay of 0 and the SRAM
write data keep the hold check of their views (55 ps with the derate), which each session prints.
In each session a buffer is a candidate where its worst hold path keeps the margin
(``HOLD_MARGIN``, 15 ps) without its own delay. The delay of every candidate is then set to 0 at
once, so that buffers in series on one path, in one chain or in two, lose their delay together.
Where a path falls under the margin, the buffer of largest delay on it is given its delay back,
and the rest are timed again until no path is under the margin. A buffer goes only where all six
sessions let it go. Buffers whose nets reach a port stay, and the selection takes at most 60% of
the ECO's instance budget (``HOLD_REMOVAL_SHARE``).

Round 1 removes the buffers, destroys the wires of every net that they joined, routes those nets
again (incremental global route, then detailed route), fills and extracts. The six sessions then
time the new database. Every end that is now under its margin, hold at 15 ps or setup at the ECO's
15 ps, where it was not before or that lost more than 0.5 ps, is traced to the removed buffers
whose driver or loads its worst path passes, and those buffers are put back where they stood in
the next round. An end that no removed buffer explains stops the stage if it lies in a scene that
the ECO rounds do not repair (``func`` at TT, and ``shift``). Each round counts its changes as the
ECO rounds do, writes ``rounds.csv`` in their columns, and fails past the A-step's instance budget
(``ECO_TOUCH_PERCENT``, 4%). ``eco/eco.tcl`` reads that record (``ECO_EARLIER_RECORD``), so that the
removal and the ECO rounds share the one budget. The counting procedures moved from ``eco/eco.tcl``
into ``flow/eco_counts.tcl``, which both stages source.

``make hold-removal-bad`` runs the stage with 20 more buffers taken out, those with the least
spare among the ones it keeps. It must find ends under the margin after round 1 and put all 20
back. On this layout, with the guard of 2 ps described below, it found 91 such ends, put back
the 20 and no other buffer, and round 2 timed every scene as at the start (``make THREADS=4
hold-removal-bad``, 3.7 minutes).

The selection first kept a guard of 2 ps over the margin for the load and wire that change when a
buffer goes. With it, 1,328 buffers went and round 1 found no end under the margin. Without it,
1,633 went and 5 came back in round 2, so the guard (``HOLD_REMOVAL_GUARD``) is 0.

Run
---

The stage ran on the routed database of the repeat of the release run (commit 60eb62a), with the
build's stamps left alone: ``make THREADS=4 -o build/flow/stamps/route -o
build/flow/route/routed.odb build/flow/final/daetra_slb.gds``, which ran the stage, the A-step
ECO, the threshold recovery and the final stage. The stage took 208 s (two rounds); the whole
command 7.4 minutes. From its log::

   selected 1633 buffers (40 beside ports kept): 654 chains whole, 652 in part
   round 1: 8 ends newly under their margin or worse, 5 buffers to put back, 1 ends not traced to a buffer
     not traced: func fast hold u_control.count_hold[94]$_DFF_P_/D: 15.0 ps, before at or above the margin
   round 2: 1 ends newly under their margin or worse, 0 buffers to put back, 1 ends not traced to a buffer
   hold removal: 1628 of 5104 hold buffers out, 649 chains whole, 1638 instances touched of 2999 allowed, 208 s

Both rounds routed with no violation, and every session ended with the layout hook's checks
passed. The slew and capacitance ratios of the edit sessions stayed at their start (-0.047 and
0.378; the slew miss is the routed database's own, which the ECO rounds repair).

The before column is the repeat's own build from the same routed database; the after column is
this run. Hold cells come from ``scripts/cell_breakdown.py`` on the final netlist, chains and
their causes from ``make hold-trace`` on the final database (a chain counts as not needed where
its worst path keeps the margin without its delay at SS and FF in both modes), and the timing of
each mode and corner from ``flow/hold_scene.tcl`` run on the final database and parasitics, one
session each.

.. list-table:: Final A-step database
   :header-rows: 1

   * - Figure
     - Release 1.1 repeat
     - With the removal
   * - hold buffers
     - 5,106
     - 3,478
   * - cells without fill, decap and taps
     - 75,014
     - 73,386
   * - cell area
     - 38,009 um2
     - 37,882 um2
   * - hold chains
     - 2,853
     - 2,202
   * - chains on port inputs (not needed)
     - 870 (15)
     - 865 (14)
   * - chains on scan and register paths (not needed)
     - 1,508 (541)
     - 995 (95)
   * - chains on SRAM write data (not needed)
     - 439 (164)
     - 309 (100)
   * - chains on outputs, SRAM address and enables (not needed)
     - 36 (35)
     - 33 (33)
   * - A-step ECO, instances touched
     - 57 (0.08%)
     - 1,638 removal and 62 rounds (2.27% of 74,986)
   * - setup WNS, func SS / TT / FF (TNS 0 everywhere)
     - +26.0 / +147.9 / +195.9 ps
     - +42.0 / +148.3 / +196.4 ps
   * - setup WNS, shift SS / TT / FF
     - +4,709.3 / +5,119.2 / +5,352.9 ps
     - +4,709.3 / +5,119.2 / +5,353.0 ps
   * - hold WNS (TNS), func SS / TT / FF
     - +37.8 / +22.7 / -1.5 (-2.5) ps
     - +24.6 / +16.0 / -6.8 (-20.6) ps
   * - hold WNS (TNS), shift SS / TT / FF
     - +38.2 / +22.7 / -1.1 (-1.7) ps
     - +25.0 / +16.4 / -6.4 (-18.2) ps
   * - leakage at TT after threshold recovery; SLVT share
     - 1.649 mW; 11.75%
     - 1.636 mW; 11.06%

Setup gains 16 ps at SS in these sessions (12 ps at sign-off, below), because the setup-critical install words into the banks lose part of
their hold padding. The B-step constraints read the same: the threshold recovery started from
+3.2 ps and 21 ends under its margin, against -12.0 ps and 153 ends in the repeat.

Hold at FF
----------

The ends under 0 ps at FF, in both columns, are pass-through registers fed straight from their
port through the input buffer, with no hold buffer on the path. The stage's input and output read
the same there (-9.2 ps at FF, ``stage1_data[43]`` and others), and the stage touches none of them.
These sessions, with one corner loaded, choose the register that the port budgets count from
afresh at each corner; the ECO rounds, with SS and FF loaded together, read the same paths at
+8.3 ps and repair them only to their own view. The repeat's ECO left two such ends at -1.5 ps,
this run's six at up to -6.8 ps (``stage1_data[457]``, which the repeat's ECO had raised from
-6.8 ps and this run's did not). The sign-off command reads these paths about 10 ps better than
these sessions: +8.9 ps at FF on the repeat and +3.7 ps on this run (next section). The stage did
not touch these paths, and their loss comes from the ECO rounds' other outcome on the changed
layout, but it narrows the sign-off margin of the A-step's hold at FF from 8.9 to 3.7 ps.

Sign-off slack
--------------

``signoff run signoff/daetra_slb.toml -D flow=build/flow --only slack --out
/var/cache/daetra-hold/so_slack -j 4`` was run on this run's final database. The worst slack of
each report, against the repeat's sign-off (``release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - Release 1.1 repeat
     - With the removal
   * - setup, func, SS / TT / FF
     - +36.4 / +176.3 / +228.5 ps
     - +48.8 / +176.3 / +228.5 ps
   * - hold, func, SS / TT / FF
     - +32.5 / +21.2 / +8.9 ps
     - +18.6 / +11.8 / +3.7 ps
   * - setup, shift, SS / TT / FF
     - +4,747.3 / +5,143.4 / +5,370.1 ps
     - +4,747.3 / +5,143.4 / +5,370.1 ps
   * - hold, shift, SS / TT / FF
     - +32.9 / +21.6 / +9.3 ps
     - +19.0 / +12.2 / +4.1 ps

The run ended with the slack check passed (39 of 39 items, ``setup_slack_ns=0.048777
hold_slack_ns=0.00367``) in 39 minutes. The worst hold path of ``func`` at SS, TT and FF is a
pass-through port path with no hold buffer (``pt_in_data[457]`` and ``pt_in_data[161]`` into their
first stage).

Not done
--------

The B-step (``eco``, ``eco-final``), the views, DRC, LVS and the whole sign-off were not run on
this layout. The before column is the repeat's build, not a second build of the same commit, so
part of each difference is the ECO rounds' own spread. The stage judges ends by the worst path to
each, so a second path under the margin to an end whose worst path is explained is put back with
it, but a path that reaches no end under the margin is not looked at. The selection's estimate
leaves out the load and wire that change, which the rounds after routing catch. One end in
``func`` at FF lies 0.01 ps under the margin after the reroute with no removed buffer on its path,
and is handed on to the ECO rounds, whose own hold margin is 10 ps. Setup is judged at the ends
under 15 ps only, and the slew and capacitance limits by the worst ratio only. Buffers next to a
port, 172 of them, are never taken out. Of the 3,476 buffers that the stage kept on the routed
database, 2,016 need their own delay at FF, 1,277 stay because another buffer on the same path
went, 172 sit next to a port, 6 are kept by TT and 5 were put back. By the trace's estimate, 242
chains of the final layout still keep the margin without their delay. They were not traced one by
one: the trace times a chain alone, at SS and FF only, and on the final database, whose threshold
recovery has slowed the cells since the stage ran. The ``make hold-removal-bad`` check ran once, on
this layout only.

Release 1.2
-----------

On the floorplan of release 1.2 the stage first ran as above on the layout of commit 2e77633. It
selected 1,873 buffers, the 60% share of the budget, and its six sessions found no end under the
margin after the reroute. The A-step ECO rounds then found 46 ends under their 10 ps hold margin,
all on the pass-through inputs (``u_passthrough.stage1_keep[59]`` at +1.1 ps), and put in 1,174
buffers, which took the two stages over the budget (3,325 of 3,047). The same ends read +1.1 ps
in those rounds without the removal too, where the rounds put in 571 buffers. The sessions with
one corner and the rounds with the slow and fast corners together read these paths apart: the
port budgets count from the mean register clock arrival, which each session takes at its own
corner. Two changes followed. The buffers between a data input and its first register (1,690 on
this layout, found through the netlist from every input but the clocks, resets and ``scan_en``)
now stay, like those next to a port. The selection takes at most half of the budget
(``HOLD_REMOVAL_SHARE`` 50), because the rounds after it need about 1,100 instances on this
layout.

.. list-table:: Build of the release 1.2 flow at 8 threads
   :header-rows: 1

   * - Figure
     - Without the removal (commit 2e77633)
     - With the removal
   * - hold buffers taken out, put back
     - none
     - 1,561, 0
   * - A-step ECO rounds, instances touched
     - 729 in one round
     - 923 and 171 in two rounds
   * - A-step instances touched, removal and rounds
     - 0.93%
     - 3.4% (2,655)
   * - hold cells, final A-step
     - 7,355
     - 6,112
   * - cells without fill, decap and taps, final A-step
     - 78,635
     - 77,391
   * - B-step setup before threshold recovery, SS (TNS, ends under 20 ps)
     - -21.2 ps (-697.0 ps, 344)
     - -14.3 ps (-87.6 ps, 92)
   * - SLVT share, A-step / B-step
     - 13.17% / 13.45%
     - 12.65% / 12.74%
   * - B-step ECO, instances touched
     - 0.87% in two rounds
     - 0.30% in one round

The first column is the build of commit 2e77633 run to the B-step; the second is the same flow
with the stage. The release run of release 1.2 (``release_1_2.rst``) gives the sign-off figures.
As on release 1.1, most of the setup gained comes from the banks' write data, whose hold buffers
also sat on the setup path from ``u_hash.s2_read_onehot``.

``make hold-removal-bad`` on the release 1.2 layout (release run of 65aa9e2, after the run) put
back 19 of the 20 buffers that it forces out and failed its expectation of 20. The twentieth left
no end newly under its margin in any of the six scenes after the reroute, whose hold WNS came out
as before the stage, so the stage kept it out (``release_1_2.rst``).
