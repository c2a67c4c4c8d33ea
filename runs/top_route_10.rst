Crossings guided over the tiles
===============================

Runs top-route-10 and top-route-11 route the tree database of run top-route-9 (the release-2 tile, commit f9d015e up to the tree) again at 8 threads, with the route stage of commit b3bd5c8, in which every crossing gets route guides straight over the other tile on M7 (run top-gr-1). Top-route-10 also routed globally with `-resistance_aware -critical_nets_percentage 30`. Top-route-11 left that out (`TOP_GLOBAL_ROUTE_ARGS=` on make's command line). Neither reached a database.

Detailed route
--------------

Global route and repair had no overflow in either run, and every one of the 1,076 crossings was guided. With the guides the first detailed pass left more than twice the markers of top-route-9, most of them on M6 to M8, and the router put wire on M8, where the only metal is the supply mesh:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after passes 0, 1, 2, 3
     - M3 wire (um)
     - M5 wire (um)
     - M7 wire (um)
     - M8 wire (um)
   * - top-route-9 (no guides)
     - 14,265, 2,991, 2,112, 208
     - 106,363
     - 40,225
     - 71,813
     - 10
   * - top-route-10 (guides, resistance-aware)
     - 32,442 (stopped)
     - 41,803
     - 18,023
     - 158,120
     - 932
   * - top-route-11 (guides)
     - 35,239, 6,436, 2,660, 421
     - 68,864
     - 11,328
     - 137,353
     - 270

Top-route-10 was stopped after its first pass, since resistance-aware layer assignment had doubled the M7 wire on top of the guides. Top-route-11 went on and fell slowly after its fourth pass (283, 227, 209, 194, 184, 159, 155, 146, 145, 138, 130, 126, 118, 105, 91), each pass about a minute, with every marker left on V7 or M8:

::

    [INFO DRT-0199]   Number of violations = 91.
    Viol/Layer          V7     M8
    Cut Spacing         89      0
    Min Step             0      2
    [INFO DRT-0195] Start 19th guides tiles iteration.

In the router's next stage (guides tiles) its memory grew to 37.6 GB and the kernel killed it (`Out of memory: Killed process 21137 (openroad.bin) ... anon-rss:37617728kB`), while the release-4 top was in its global route beside it.

Diagnosis
---------

The guides move the crossings where they were meant to go: M3 and M5 wire fell by 37,000 and 29,000 um and M7 rose by 65,000 um. The markers that stay are signal vias from M7 up to M8 next to the supply mesh's own V7 arrays and short M8 pieces. Over a tile the router has no horizontal layer below M8, because the tile's abstract blocks M6, so a wire that must step sideways on its way along a band can only do so on M8. Where the steps happen (the band ends in the row gap and the bands, or over the tiles) has not been read from a database.

Next
----

* Keep the detailed router off M8 at the top (an obstruction over the die on M8 for the detailed route only, or a routing layer limit that this OpenROAD accepts), so that the steps fall back on M6 outside the tiles.
* Give the band ends more rows: the guides put each jog and via stack in one row of gcells, at the pin in the first row of the row gap and at the far end in the cell's own row.
* The crossings' slew on extracted parasitics is not known, since no database was written.

The guides stay off by default (`TOP_CROSSING_GUIDE_WIDTH`, commit 6563f5b), and release-4 routes the top without them.
