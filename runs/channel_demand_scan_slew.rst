Channel demand and scan-enable slew
===================================

Two items were open after the whole sign-off run on commit bc5b911: the congestion check's
channel figures and the scan-enable slew. Both were taken up on ``build/flow_d`` (commit
fffbd64), a full flow from synthesis with the changes below.

Congestion. The congestion check read its figures from the global route that guides the
detailed router, which holds back 10% of every layer and 40% of M4 to M6 in a 4 um strip
outside each macro's pin edge. The router reports a held-back track as a used one, so the
figures counted the reserve as demand. The route script's global route was run twice on the
clock-tree database of ``build/flow_c``, once as it stands and once with the reserve taken
out. With the reserve, channel 2 read 82.6% of M5 and the regions 245 tracks of overflow;
without it, channel 2 read 62.3% of M3 and there was no overflow anywhere. The route stage
now starts with a global route that holds nothing back and writes the region table from it
(``congestion.rpt``), then routes again with the reserve for the detailed router and keeps
that table as ``congestion_reserved.rpt``.

Slew. The scan-enable tree is built by the repair at placement, which held the Liberty limit
with no margin, and the routed wires took seven SE pins 2% over it. Both repairs that buffer
nets for slew (placement and global route) now keep a 10% margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build/flow_c``)
     - After (``build/flow_d``)
   * - Busiest channel, no reserve
     - not measured
     - channel 2, 61.8% of M3
   * - Busiest channel, reserved route
     - channel 2, 82.4% of M5
     - channel 2, 82.2% of M5
   * - Overflow, no reserve / reserved route
     - not measured / 304 tracks
     - 0 / 238 tracks
   * - Router markers after detailed route
     - 0
     - 0
   * - Worst slew at SS, func (sign-off)
     - 326 ps at 7 SE pins, limit 320 ps (whole run, ``build/flow_b``)
     - 283 ps at ``u_table._11150_/B``
   * - Setup and hold after extraction, layout tool
     - +22.5 ps, +4.0 ps
     - +17.0 ps, +2.8 ps

``signoff run --only electrical,clocks`` on ``build/flow_d`` passed every electrical item but
one, the pending row of the slew, which was then removed. The congestion check passes on
``build/flow_d`` with channel 2 at 61.8% against its 70% bound, so its five pending rows were
removed too. The reserved route still ends with overflow at the pin edges, which the detailed
route clears. Not checked in this run: timing, DRC and LVS, which the whole run on commit
95c9235 covers.
