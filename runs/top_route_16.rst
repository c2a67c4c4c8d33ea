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
     - 3
     - 4
     - 5
     - 6
   * - Markers, top-route-16
     - 43,523
     - 4,773
     - 1,895
     - 131
     - 50
     - 1
     - 1
   * - Markers, top-route-15
     - 35,256
     - 4,626
     - 2,246
     - 286
     - 208
     -
     -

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

The route fell to one marker in pass 5, and the stage stopped after pass 6 because the run allowed only seven passes (`TOP_DETAILED_ROUTE_ITERATIONS=6`, against 64 in the flow). The last marker is an M3 spacing between a logic net and VSS in the north band, not on a crossing::

    violation type: Metal Spacing
        srcs: net:_10853_ net:VSS
        bbox = (297.7380, 257.5630) - (297.7550, 257.5970) on Layer M3

The route stage then wrote its failed database. `scripts/crossing_routes.tcl` on it finds every one of the 1,076 crossings over the whole height of the other tile on M7::

    Crossings: over_tile 1076 (over_tile: the whole height of the other tile on M7)

The south-tile outputs average 130.9 um of wire (127.4 um on M7), against 206.4 um for the 291 that climbed a channel in top-route-14. Every one of top-route-14's 139 slew misses was such a channel route, and none of its 201 crossings over the tile missed, so the guided route should take the misses away. That is an expectation: this run was not extracted, went through no ECO and had no sign-off. The route peaked at 37.3 GB, which is why the first two sessions did not survive beside release-7.

Next
----

* Route the top with the guides on (`TOP_CROSSING_GUIDE_WIDTH=2`) and the flow's 64 passes, through its ECO, whose route also guides the crossings, and sign it off. Give it the machine's memory alone.
