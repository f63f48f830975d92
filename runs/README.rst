Runs
====

Each row is one run of the flow on the A-step layout (925.9 ps), from a clean build folder with
``make`` up to the stage named. Slack figures up to the route stage are the layout tool's own, on
its estimated or extracted wires, at the slow corner for setup and the fast corner for hold. Rows
marked sign-off are from ``signoff run``, which extracts afresh and times each mode and corner in
its own session. The SRAMs have only a typical view, so every figure on an SRAM path is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``make place``
     - global placement, scan stitched
     - +35.9
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 38,521
   * - ``make cts``
     - clock tree, repair at SS and FF
     - +7.7
     - 0
     - +15.0
     - not routed
     - not routed
     - 39,278
   * - ``make route``, macros placed exactly
     - detailed route stopped (no pin access on the park store)
     - +10.6 (global routes)
     - 0
     - +15.0
     - 0
     - not reached
     - not written
   * - ``make route``, park store on track
     - detailed route left violations
     - +10.6 (global routes)
     - 0
     - +15.0
     - 0
     - 87 router markers
     - not written
   * - ``make route final``, capacity kept at pin edges
     - routed, filled, GDS
     - +17.0 (extracted)
     - 0
     - +7.4 (extracted)
     - 0
     - 0 router markers
     - 39,463
   * - ``signoff run`` on that layout (not ended, see below)
     - sign-off
     - +15.6 (func, SS)
     - 0 (func, SS)
     - +13.5 (func, FF); -89.5 (shift, FF)
     - 0
     - not reached
     - 39,463
   * - ``make final`` with port buffers (``build/flow_b``)
     - routed, filled, GDS
     - +23.6 (extracted)
     - 0
     - +11.4 (extracted)
     - 304 tracks in the first global route, 0 after repair
     - 0 router markers
     - 39,500
   * - ``signoff run`` whole on that layout (not ended, see ``signoff_whole_b.rst``)
     - sign-off
     - met in every mode and corner
     - 0
     - met in every mode and corner
     - 304 tracks, first global route
     - 323 M6.W.2 and 65 V7.M7.EN.1 markers
     - 39,500
   * - ``make final`` with M7 straps (``build/flow_c``), ``signoff run --only drc,lvs,routing,grid``
     - routed, filled, GDS
     - +22.5 (extracted)
     - 0
     - +4.0 (extracted)
     - first global route, see the congestion check
     - 0 (DRC, LVS, routing and grid pass)
     - 39,539
   * - ``make final`` with a slew margin and channel demand read without reserve (``build/flow_d``)
     - routed, filled, GDS
     - +17.0 (extracted)
     - 0
     - +2.8 (extracted)
     - 0 (no reserve); 238 tracks with the reserve
     - 0 router markers
     - 39,482
   * - ``make signoff`` on a clean checkout of 95c9235, A-step (``signoff_whole_d.rst``)
     - sign-off, 27 checks pass, clocks fails (80.2 ps clock slew at TT)
     - +25.7 (func, SS)
     - 0
     - +3.1 (func, FF)
     - 0 (no reserve)
     - 0
     - 39,482
   * - the same run, B-step after 3 ECO rounds, 888.8 ps (``eco_b_step.rst``)
     - sign-off, see ``signoff_whole_d.rst``
     - +15.1 (func, SS)
     - 0
     - +3.4 (func, FF)
     - as the A-step
     - 0
     - 39,503
   * - ``make final eco-final`` with SRAM clock buffers (``build/flow_e``, ``sram_clock_buffers.rst``)
     - routed, filled, GDS, both steps; ``signoff run --only`` of the checks it touches
     - A +22.1, B +15.5 (extracted)
     - 0
     - A +3.8, B +9.0 (extracted)
     - 0 (no reserve)
     - 0 (DRC and LVS pass)
     - A 39,561, B 39,563
   * - ``make final eco-final``, M7 at 10 um, chains reordered by leaf (``ir_park_store.rst``, ``cell_breakdown.rst``)
     - routed, filled, GDS, both steps; scan shift passes
     - A +20.9, B +15.3 (extracted)
     - 0
     - A +8.2, B +12.4 (extracted)
     - 0 (no reserve)
     - not run
     - A 39,219, B 39,224
   * - ``make final eco-final`` with pass-through fences (``passthrough_fences.rst``), commit 407c650
     - routed, filled, GDS, both steps; own checks pass
     - A +14.5, B +15.0 (extracted)
     - 0
     - A +6.3, B +14.3 (extracted)
     - 0 (no reserve)
     - see the release run
     - A 39,190, B 39,230
   * - ``make signoff`` on a clean checkout of 926bcd7 (``signoff_whole_h.rst``), stopped
     - A-step failed hold at two input ports and slew at one pin; B-step passed what ended
     - sign-off: met on both steps (B slack 39 of 39)
     - 0
     - A -4.3 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - as above
   * - ``make signoff`` on a clean checkout of 47b5e3a, with the A-step ECO stage (``signoff_whole_i.rst``)
     - SIGNOFF PASS on both steps, every own check passes
     - sign-off: A +30.5, B +18.1 (func, SS)
     - 0
     - A +5.8, B +5.8 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - cell area 13,770 (A), 13,780 (B) by sign-off
   * - ``make final eco-final`` on the gated RTL, commit d2d85b4 (``clock_gating.rst``)
     - routed both steps; ``signoff run --only slack,clocks,electrical,power`` failed
       electrical on one ``scan_en`` net (``scan_en_slew.rst``)
     - sign-off: met (slack 39 of 39)
     - 0
     - met
     - 0
     - not run
     - A-step 76,691 cells
   * - ``make signoff`` on a clean checkout of 8793e05 (``release_1_1.rst``)
     - A-step SIGNOFF FAIL, rtl check in error only ($mem_v2); B-step the same check in error, run ended by the out-of-memory killer; own checks pass
     - sign-off: A +36.6, B +19.7 (func, SS)
     - 0
     - A +10.7, B +10.7 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - A-step 76,706 cells
   * - ``make final eco-final`` at 8 threads on c7d395d, 6bad7d5 and a variant in bands of 20 um
       (``hold_trace.rst``)
     - routed both steps; scan stitching by clock gate kept
     - layout tool after the A-step ECO stage: +18.2 (c7d395d), +25.1 (6bad7d5)
     - 0
     - met
     - 0
     - not run
     - A-step 75,543, 75,014 and 77,763 cells
   * - ``make signoff`` on a clean checkout of 451e9e5, second try, with the B-step's sign-off run
       again on the same build (``release_1_1.rst``)
     - A-step SIGNOFF PASS; B-step SIGNOFF FAIL, one setup path 6.8 ps short (``scan_in[13]``);
       own checks pass
     - sign-off: A +13.6, B -6.8 (func, SS)
     - B -6.8
     - A +8.9, B +8.6 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - A-step 75,014 cells
   * - ``signoff run --only slack,electrical`` on the layouts of 82d3003 and 9ed88d1, development
       build at 8 threads (``release_1_1.rst``, ``vt_recovery.rst``)
     - 82d3003: B-step setup met, hold at FF +3.2; 9ed88d1: both steps pass
     - sign-off: 9ed88d1 A +36.4, B +17.7 (func, SS)
     - 0
     - 9ed88d1 A +8.9, B +8.9 (func, FF)
     - 0
     - not run
     - A-step 75,014 cells
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of dbd8142, alone on the
       machine: the release run of 1.1 (``release_1_1.rst``)
     - A-step and B-step SIGNOFF PASS; own checks pass
     - sign-off: A +36.4, B +17.7 (func, SS)
     - 0
     - A +8.9, B +8.9 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - A-step 75,014 cells
   * - ``make signoff`` on a second clean checkout of 60eb62a, alone on the machine: the
       repeat of the release run (``release_1_1.rst``)
     - A-step and B-step SIGNOFF PASS, record check 27 of 27 on each; own checks pass
     - sign-off: A +36.4, B +17.7 (func, SS)
     - 0
     - A +8.9, B +8.9 (func, FF)
     - 0
     - 0 (DRC and LVS pass)
     - A-step 75,014 cells
   * - ``make THREADS=4 build/flow/final/daetra_slb.gds`` from the repeat's routed database, with
       the hold removal ahead of the A-step ECO (``hold_removal.rst``)
     - final A-step; 1,628 hold buffers out, 1,638 instances touched by the removal and 62 by
       the ECO rounds
     - sign-off (``--only slack``): +48.8 (func, SS)
     - 0
     - sign-off: +3.7 (func, FF), +4.1 (shift, FF)
     - not read
     - 0 violations after each removal round
     - 37,882 (A-step 73,386 cells)

   * - ``make route`` at 8 threads with the 1.2 outline and channels sized by demand, no channel
       blockage (``floorplan_1_2.rst``)
     - first global route; stopped in detailed routing
     - +24.8 (clock tree)
     - 0
     - +15.0 (clock tree)
     - 0; centre channel 71.1% of M3
     - not routed
     - not read
   * - the same with a 20% density blockage in each channel
     - global placement
     - -198.7 (park loop)
     - -19,151.6
     - not timed (ideal clocks)
     - not routed
     - not routed
     - not read
   * - ``make eco-final`` at 8 threads, commit 64125bb (every second row pair of a channel
       blocked), threshold recovery's port margin 60 ps
     - final A-step and B-step
     - sign-off (``--only slack``): A +22.3, B +17.5 (worst of all modes and corners)
     - 0
     - sign-off: A +14.3, B +14.3
     - 0; centre channel 57.6% of M3
     - 0 violations
     - A-step 78,635 cells; power without SRAMs 24.47 mW (sign-off ``--only power``)
   * - the same with one row pair in three blocked
     - final A-step and B-step
     - +16.4 (final, layout tool)
     - 0
     - +13.5 (final, layout tool)
     - 0; centre channel 60.3% of M3
     - 0 violations
     - A-step 78,038 cells, SLVT 16.3%
   * - ``make eco-final`` at 8 threads, the hold removal taking up to 60% of the budget
     - stopped in the A-step ECO: 3,325 instances touched of 3,047 allowed
     - +21.7 (ECO round 1)
     - 0
     - +10.2 (ECO round 1)
     - 0
     - 0 violations
     - not read
   * - ``make eco-final`` at 8 threads, commit 7a78184 (``hold_removal.rst``)
     - final A-step and B-step
     - +22.8 (A), +15.8 (B) (final, layout tool)
     - 0
     - +14.3 (A and B, final, layout tool)
     - 0; centre channel 57.6% of M3
     - 0 violations
     - 38,198 (A-step 77,391 cells); power without SRAMs 24.47 mW, IR drop 1.55% and 1.83%
       (sign-off ``--only power,ir``, feed points of 65aa9e2)

   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 65aa9e2, alone on the
       machine: the release run of 1.2 (``release_1_2.rst``)
     - A-step and B-step SIGNOFF PASS; own checks pass
     - sign-off: A +36.2, B +14.5 (func, SS)
     - 0
     - A +14.1, B +14.1 (func, FF)
     - 0; centre channel 57.6% of M3
     - 0 (DRC and LVS pass)
     - A-step 77,391 cells

   * - ``make signoff`` on a second clean checkout of b06877f, alone on the machine: the repeat
       of the release run of 1.2 (``release_1_2.rst``)
     - A-step and B-step SIGNOFF PASS, record check 27 of 27 on each; own checks pass
     - sign-off: A +36.2, B +14.5 (func, SS)
     - 0
     - A +14.1, B +14.1 (func, FF)
     - 0; centre channel 57.6% of M3
     - 0 (DRC and LVS pass)
     - A-step 77,391 cells

   * - ``make final views eco-final views-b`` in the development build of 8a651fb (first repair
       of the reset crossing, ``release_1_3.rst``)
     - both steps to GDS; sign-off ``--only crossings,rtl,slack`` on the A-step passed
     - flow: +16.6 after the A-step ECO (-21.7 at the route, before hold removal); B-step
       ECO +5.1 in 2 rounds, 1,916 instances touched (2.39%)
     - 0
     - +12.6 (flow, FF)
     - not read
     - not read
     - not read; superseded by 8c96553

   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4166234: the release run of
       1.3 (``release_1_3.rst``); the final DEFs are byte-equal to the development build of
       7b0a3f0
     - A-step and B-step SIGNOFF PASS; own checks pass
     - sign-off: A +28.0, B +16.2 (func, SS)
     - 0
     - A +13.7, B +13.7 (func, FF)
     - 0; centre channel 58.9% of M3
     - 0 (DRC and LVS pass)
     - A-step 76,360 cells

   * - ``make signoff`` on a clean checkout of 88e6b35, alone on the machine: the repeat of the
       release run of 1.3, with the same RTL, constraints and flow and the testbench of 88e6b35
       (``release_1_3.rst``); the final DEFs are byte-equal to the release run's
     - A-step and B-step SIGNOFF PASS, record check 27 of 27 on each; own checks pass
     - sign-off: A +28.0, B +16.2 (func, SS)
     - 0
     - A +13.7, B +13.7 (func, FF)
     - 0; centre channel 58.9% of M3
     - 0 (DRC and LVS pass)
     - A-step 76,360 cells

Area is the layout tool's design area (standard cells and macros, without fill). The route runs
are recorded in ``route_pin_edges.rst``, the port buffers and scan-clock constraints in
``port_buffers_scan_hold.rst``, and the whole run on them in ``signoff_whole_b.rst``; the slew
margin and channel demand in ``channel_demand_scan_slew.rst``, the whole run from a clean
checkout in ``signoff_whole_d.rst``, the SRAM clock buffers in ``sram_clock_buffers.rst`` and
the B-step ECO in ``eco_b_step.rst``. ``signoff.csv`` holds the main figures of the sign-off
command (written by ``signoff run --record``), and ``eco_rounds.csv`` the ECO's per-round
record (written by ``eco/eco.tcl``).

First whole sign-off run
------------------------

One whole ``signoff run`` was started on the routed layout of the last row, with 6 cores. Its
timing runs one mode and corner at a time, about ten minutes each at this size. The checks that
had ended when this table was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, size, equiv, rtl, grid, mutants, gatesim
     - pass
     - rtl rests on 20,000 random cycles for 229 of 48,964 compare points
   * - crossings
     - pass
     - every crossing of the functional mode matches an entry; shift is not searched
   * - structure
     - fail, then pass
     - 19 constant decision bits and 36 unread inputs were not listed; with the two
       ``[[allow]]`` entries that the interface specification supports, ``--only structure``
       passes
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - setup, func, SS
     - met
     - +15.6 ps (``u_hash.s2_bank`` to the bank SRAMs' inputs)
   * - hold, func, SS and FF
     - met
     - +17.2 ps at SS (``pt_in_data`` into the first pass-through stage), +13.5 ps at FF
   * - setup and hold, func, TT
     - met
     - +140.6 ps and +7.1 ps
   * - setup, func, FF
     - met
     - +700 ps
   * - hold, shift, SS, TT and FF
     - missed
     - -132.5 ps at SS, -105.1 ps at TT, -89.5 ps at FF, 149 of 32,964 endpoints at each
   * - electrical
     - fail
     - 375 ports meet logic with no buffer between (port_buffers); the flow inserts no port
       buffers
   * - parasitics, corners, power, placement
     - pass
     - power and IR rest on the SRAM powers of the locked limits, so they are estimates

The shift-mode hold misses are all between ``scan_pclk`` and ``scan_clk``: the APB-side
registers of the command handshake (``request_address``, ``data``, ``request_toggle``) into
their core-side registers (``cmd_map_address``, ``cmd_data``, ``u_request_sync.meta``). The
shift constraints create both scan clocks from the functional clock ports but give them no
exception between them, so these paths, which no scan chain uses, are timed as synchronous. The
functional constraints bound the same paths by ``set_max_delay`` with no hold check. The flow
repairs hold in the functional mode only, so it never saw them.

The clocks, IR, macros, routing, DRC and LVS checks had not ended when this table was written,
so the run has no verdict here yet. It already fails on structure (mended in the configuration
since), electrical and shift-mode hold.
