Detailed route at the macro pin edges
=====================================

The first runs of the route stage (``make route``) on the A-step layout stopped in detailed
routing. Two faults were found, one after the other. Both lie where SRAM pins meet the logic, and
neither showed in the global route, which ended with no overflow.

Park store pin access
---------------------

The router stopped at once on the park store (``u_park.u_store.u_macro``, fakeram7_64x28):

::

   [ERROR DRT-0073] No access point for u_park.u_store.u_macro/rd_out[0] (fakeram7_64x28).
   65 pins have none ... 65 pins of blocks lie on no track of their layer

The floorplan places the store on the row grid (y = 28.890 um), and macros were placed with
``place_macro -exact``. The store's pins are on M4, whose tracks have a pitch of 48 nm from an
offset of 12 nm. Its pin centres then fell 6 nm off their tracks. The banks and map stores sit at
y = 54.000 um, which is on both grids, so only the store was hit.

The floorplan now places every macro without ``-exact``, so that its pins are brought onto their
tracks. The floorplan log lists each place against the plan. Ten macros stay exactly where the
plan puts them, and the park store moves 6 nm north to y = 28.896 um. The macro plan itself is
unchanged.

Shorts at the bank pin edges
----------------------------

With the store on track, detailed routing left 87 violations after its first call, and three
further calls did not lower the count:

::

   Violations left: 48 Short on M6, 8 Lef58EolKeepOut on M5, 8 Lef58EolKeepOut on M6,
   4 Cut Spacing on V5, 4 Lef58SpacingEndOfLine on M6, 3 Lef58SpacingEndOfLine on M5,
   3 Metal Spacing on M6, 3 Min Area on M5.
   [INFO GRT-9011] Tightest area (194.9, 63.8) (197.2, 66.1) um: 125% of what detailed
   routing can fill; 5.7% of the die is above 100%.

Every marker lay beside a macro pin edge, nearly all at the lower end of the macro row (y = 50 to
80 um): 64 along the east edge of bank 3 (x = 197.8 um, the west side of the centre channel) and
23 along the west edge of bank 2 (x = 129.3 um), three of these higher up. These are the read-data pins, which leave
towards the south band, so the pin escapes on M4 and the wires that turn down the channel on M5
and M6 meet in a strip that global routing counted as free.

The route script now keeps 10% of every layer back in global routing, and 40% of M4 to M6 in a
4 um strip outside the pin edge of each macro. Global routing then spreads the channel wires away
from the pin edges, and the detailed router has room for the escapes.

Results
-------

All figures are from the layout tool's own reports at the end of each stage (slow corner for
setup, fast corner for hold, SS and FF libraries with the SRAMs' typical view).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack on global routes, before repair
     - -24.2 ps (TNS -392.2 ps)
     - -35.8 ps (TNS -240.5 ps)
   * - Worst setup slack on global routes, after repair
     - +10.6 ps
     - +0.9 ps
   * - Detailed route violations
     - 87 after four calls
     - 0 after one call
   * - Route stage, wall time
     - 13.4 min (did not finish)
     - 4.0 min
   * - Worst setup and hold slack, extracted
     - not reached
     - +17.0 ps and +7.4 ps

The capacity kept back costs about 10 ps of slack on global routes, and repair makes it up. The
whole sign-off run on this layout is recorded in the run table.

Not checked
-----------

Only one placement was routed with these settings, so the margin of the new setting is not known.
The region report of the route stage (``congestion.rpt``) measures usage against the reduced
capacity, so its overflow column shows edges over the kept-back share (up to 36 on M6 in the
centre channel), not over the real track count.
