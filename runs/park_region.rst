Park loop region
================

In the release 1.0 placement the timing-driven placer put the hazard set (``u_hazard``, 5,760
cells, 873 um2) at a mean of x 78.5, y 160.4 um in the north band, and the park logic
(``u_park``, 5,450 cells, 919 um2) at x 102.4, y 26.3 um in the south band. The park store lies at
x 208.3 to 222.9, y 28.9 to 34.9 um under the centre channel. The one-cycle loop between the two
(park head to hazard entry, written flag to release, release to park count) and the S6 park decision
and allocation in ``u_decision`` therefore cross the macro row.

A region was tried that held both units beside the store: the whole south band (y 2.16 to 52.92 um)
over a width that holds their cells at 35% fill, 103.5 um wide from x 163.9 um, with the store in
it. The placer refuses a region filled above its target density of 0.40 (GPL-0302), so 45% was not
possible. Kept through repair and legalizing, the region made the legalizer move the repair cells
that the rebuilt cones had left in its box up to 167 um away, and setup fell to -236.6 ps at
placement. The variant that was measured therefore takes the region away again right after global
placement, so that it only steers the spreading.

Both layouts start from the release floorplan database and ran with 4 threads. The release flow at
4 threads gave a DEF identical to that of release 1.0. Setup is read at SS on the placement
estimate, for the worst path to each end. Loop ends are every path that starts or ends at a
register or macro pin of ``u_hazard`` or ``u_park`` (12,371 ends in both). Repair cells are cells
of those worst paths that synthesis did not make. Power is at TT with the activity of the A-step
sign-off run, on the placement estimate, for the loop's own cells and for the repair cells that are
reached from them through other repair cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release placement
     - Region
   * - Loop worst setup slack, placement
     - +32.0 ps (``u_hash`` to ``u_hazard.written``)
     - +15.3 ps (inside ``u_park``)
   * - Loop ends under 50 ps, placement
     - 22
     - 27
   * - Park head to hazard entries, worst, placement
     - +50.7 ps
     - +52.4 ps
   * - Park to decision, worst, placement
     - +33.3 ps
     - +37.7 ps
   * - Repair cells on loop paths, placement
     - 695
     - 676
   * - Loop worst setup slack, after the tree
     - +30.5 ps
     - +16.4 ps
   * - Loop ends under 50 ps, after the tree
     - 8
     - 38
   * - Repair cells on loop paths, after the tree (hold buffers)
     - 879 (176)
     - 802 (117)
   * - Loop cells, power at TT after the tree
     - 3.868 mW
     - 3.871 mW
   * - Repair cells joined to the loop, power at TT after the tree
     - 0.093 mW (1,627 cells)
     - 0.198 mW (1,814 cells)
   * - Whole block, power at TT after the tree
     - 74.7 mW
     - 74.1 mW
   * - Block setup WNS at placement, after the tree
     - -76.9 ps, +4.6 ps
     - +15.3 ps, +2.0 ps
   * - Block hold WNS after the tree
     - +15.0 ps
     - +14.7 ps
   * - Cells after the tree (taps apart)
     - 90,038
     - 90,513

The region does not pay. Inside it the loop is shorter, but the hazard set's inputs (the hazard tag
from the flow hash in the north band, and the written flags from the write queue's drain select)
now cross the row instead, and the loop's worst slack after the tree falls from +30.5 to +16.4 ps
with almost five times as many ends under 50 ps. The loop's own power does not change, since its
registers and their activity are the same, and the repair cells around it draw twice as much. The
block's setup at placement is better with the region, but that is the bank write-data group, which
the release repairs to +4.6 ps after the tree as well. The release placement is kept and no region
is added.

Not checked: the region was not routed, hold of the loop ends alone was not read, and the power
figures are on estimated wires, not on extracted ones. Only one region shape and fill was run.
