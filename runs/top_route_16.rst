Crossing guides with the strap tracks blocked
=============================================

Run top-route-16 repeats run top-route-15 (the tree database of top-route-14, guides of the second form, `TOP_DETAILED_ROUTE_ITERATIONS=6`, a marker report at every pass) at commit 8b7f764, which puts a thin blockage over the M7 track on each side of every M7 strap before pin access. The route stage made 592 of them, two for each of the 296 straps::

    Crossings: 592 blockages beside the M7 straps
    Global route overflow: 0 (6_route_overflow_repair.rpt)

Setup at SS was -5.9 ps on global-route parasitics before the repair and +12.5 ps after it.

The first two sessions (at 4 and 8 threads) were stopped by the kernel for memory in passes 1 and 0, while release-7's ECO route ran beside them; each had the highest OOM score. The third, at 8 threads, ran alone with release-7's own checks.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - Markers, top-route-16
     - 43,523
     - 4,773
     - 1,895
   * - Markers, top-route-15
     - 35,256
     - 4,626
     - 2,246

The blockages cost markers at first, since they take two tracks at every strap, but by pass 2 the classes that held top-route-15 are almost gone:

.. list-table::
   :header-rows: 1

   * - Markers on M6, V6 and M7, pass 2
     - top-route-15
     - top-route-16
   * - M7 spacing to a supply strap
     - 88
     - 0
   * - M6 short with a tile's blockage
     - 75
     - 4
   * - M6 short with a tile's M6 strap
     - 59
     - 5
   * - V6 cut spacing
     - 40
     - 33
   * - M7 short between crossings, long
     - 6
     - 15
   * - all on M6, V6 and M7
     - 291
     - 62

The other 1,833 markers of pass 2 lie on M1 to M4 (M2 1,007, M3 530, M4 231), mostly at the guides' ends in the bands and the row gap, where earlier passes cleared them.
