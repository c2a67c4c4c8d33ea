Detailed route layer range, and the second form of the crossing guides
======================================================================

Run top-route-13 routes the tree database of release-5 (its `5_cts.odb`, with the release-5 tile) again at 8 threads, at commit 3c5a63a with `TOP_CROSSING_GUIDE_WIDTH=2`. It tests two changes: the detailed router loaded with its own layer range, and the second form of the crossing guides, which give the jogs and via stacks at both ends of a crossing three rows of gcells instead of one.

Why the router used M8
----------------------

Release-5's route stage left 24 crossing inputs of the north tiles on M8, each with a jog of 0.13 to 0.26 um at y = 14.8 or 15.6 um, just inside the south tiles' bottom edge (12.96 um)::

    g_lane[1].in_data[103]: M7 (95.312, 12.816) to (95.312, 14.836), VIA78, M8 (95.312, 14.836) to (95.12, 14.836),
      VIA78, M7 (95.12, 14.836) to (95.12, 139.088)

The south band's M7 supply stubs end at the tile edge, so a crossing can move onto the track above a stub only after the edge, where the tile's abstract blocks M6 and the only horizontal layer left is M8. The route stage had put an obstruction over the die on M8 for the detailed route, and still the router used M8. Its log shows why: the router builds its shape and layer data once, at `pin_access`, before the global route, and the global route's range then reached up to M8 (the guide layer). The obstruction made later was never read in, and neither was the narrower range set before `detailed_route`. This OpenROAD takes the range only from `set_routing_layers` (`-bottom_routing_layer` of `pin_access` stops with DRT-0511).

The route stage now sets the detailed route's range, M2 to M7, before `pin_access`, and widens the range to M8 for the global route only after it (commit 3c5a63a). The obstruction is gone. In this run every pass of the detailed route reported `Total wire length on LAYER M8 = 0 um`. Release-5 had 8 um on M8 after its first pass.

Crossing guides, second form
----------------------------

The global route had no overflow, and setup at SS was +12.4 ps after the repair on global-route parasitics. All 1,076 crossings were guided. The detailed route took the crossings over the tiles as intended, and it fell fast for four passes and then stalled:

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
     - 7
   * - Markers
     - 35,760
     - 4,702
     - 2,366
     - 446
     - 314
     - 298
     - 291
     - 288
   * - Minutes
     - 22.6
     - 25.5
     - 8.4
     - 8.1
     - 5.9
     - 5.4
     - 5.4
     - 5.3

::

    [INFO DRT-0199]   Number of violations = 288.
    Viol/Layer          M5     M6     V6     M7
    CutSpcTbl            0      0      9      0
    Metal Spacing        0      1      0     83
    Short               23    130      0     36
    eolKeepOut           0      0      0      6

The last markers are shorts on M6 and spacing on M7, the layers of the jogs at the band ends. The kernel stopped the router in its ninth pass (`Out of memory: Killed process 19667 (openroad.bin) ... anon-rss:20660720kB`), at 20.7 GB, when release-6's tile sign-off and the top's tree beside it needed memory. The run had the highest OOM score, so that the release went on. No database and no marker report were written, so where the 288 markers stand was not read.

Wire after pass 7 against release-5's route stage, in um:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - M3
     - M5
     - M6
     - M7
   * - release-5 (no guides)
     - 414,809
     - 127,236
     - 39,070
     -
     - 56,892
   * - top-route-13 (guides, second form)
     - 368,603
     - 71,114
     - 11,408
     - 11,091
     - 136,816

The guides move 84,000 um off M3 and M5 and 80,000 um onto M7, and the block has 11% less wire. Whether the crossings' slew meets the limit with them is not known, since no database was written. The first form stalled the same way at 91 markers on V7 and M8 (run top-route-11), so giving the ends more rows moved the stall from M8 to M6 and M7 without ending it.

Next
----

* Read the marker report of a guided route (a run alone on the machine, or one with a marker report at each pass) before changing the guides again.
* The guides stay off by default, and release-6 routes the top without them.
