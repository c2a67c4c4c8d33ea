Why the crossings avoid M7 over the tiles
=========================================

Run top-gr-1 is a set of global routes of the top, each in a session of its own at 4 threads, on the tree database of run top-route-9 (commit f9d015e, the release-2 tile). Each routes the whole top as the route stage does and then classes the 1,076 crossing nets (the south tiles' outputs and the north tiles' inputs) by their guides: a net with more than 60 um of M7 guide is counted as M7, one with more than 60 um of M3 and M5 as a channel route.

Global router's resources over a tile
-------------------------------------

The capacity and usage of every gcell (0.57 um square) were read from the router's grid after the baseline route. Over the north tile of column 0 the router counts every layer from M1 to M6 as full, as the tile's abstract blocks them, and M7 at 7.0 tracks used of 8.9 a gcell, although almost no net crosses that tile there. The gcell columns under a supply strap pair (one every 12 columns, 6.9 um) are full, and the others have 6 to 7 of their 9 tracks taken. That is the router's transition-layer rule, which halves M7 over a blockage on M6, plus the straps. The channels read far emptier:

.. list-table::
   :header-rows: 1

   * - Area
     - Layer
     - Capacity per gcell
     - Usage per gcell
   * - north tile, column 0
     - M7
     - 8.91
     - 7.01
   * - channel between columns 0 and 1
     - M3
     - 15.83
     - 6.61
   * - channel between columns 0 and 1
     - M5
     - 11.89
     - 5.07
   * - channel between columns 0 and 1
     - M7
     - 8.94
     - 4.91
   * - row gap, column 0
     - M7
     - 8.91
     - 3.19

So in the router's cost a path over a tile is two thirds full before any crossing takes it, and a detour up a channel is cheaper. Even the nets counted as M7 do not all fly over the tile: `g_lane[0].u_lane_output.data[0]` leaves its pin at x = 17.1 um, runs west on M6 in the row gap and climbs the west band on M7 at x = 10.8 um. The detailed router sees every M7 track between the straps, so the blockage exists only in the global router's model.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Wire (um)
     - Slew misses (estimate)
     - Setup WNS (ps)
     - M7
     - Channel
   * - base
     - as the route stage
     - 450,774
     - 285
     - -7.9
     - 561
     - 515
   * - res30
     - `-resistance_aware -critical_nets_percentage 30`
     - 450,534
     - 242
     - +0.05
     - 554
     - 522
   * - res100
     - `-resistance_aware -critical_nets_percentage 100`
     - 450,553
     - 240
     - +0.06
     - 549
     - 527
   * - ch50
     - M3 and M5 in the three channels adjusted by 0.5
     - 452,458
     - 272
     - +3.3
     - 603
     - 473
   * - ch75
     - the same by 0.75
     - 459,668
     - 274
     - -14.8
     - 680
     - 396

Every trial ended with no overflow. Resistance-aware layer assignment changes no path's topology, so it leaves the crossings where they were, but it moves long nets up and took setup from -7.9 ps to +0.05 ps and the estimated slew misses from 285 to 242. Taking capacity out of the channels moved a few crossings and cost setup, and even at 0.75 left 396 in the channels, which still had room. A second global route of the crossings alone on M7 and M8 (`set_nets_to_route`) was also tried and routed every net again.

Fix
---

The route stage now gives each crossing its own route guides after the last global route and before the detailed route (flow/crossing_guides.tcl, commit b3bd5c8): the pin's gcell and the first gcell of the row gap on the pin's layer, a via stack there to M7, a band of five gcell columns (about 44 M7 tracks) of M7 over the other tile to the band that holds the far end, and an M6 jog and a via stack down to each cell pin there. The guides are built from the tile pins, the cell pins and the router's gcell grid, found by query. The top also routes globally with `-resistance_aware -critical_nets_percentage 30`.

Not yet known: whether the detailed router routes every crossing inside its band without markers, and the slew of the crossings on extracted parasitics. Run top-route-10 routes the same tree database with the fix.
