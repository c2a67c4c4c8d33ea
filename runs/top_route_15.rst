Crossing guides on the release-6 floorplan
==========================================

Run top-route-15 routes the tree database of run top-route-14 (release-6's floorplan with the south band's short straps ended at their highest stack, commit 8d9cf41) with the second form of the crossing guides (`TOP_CROSSING_GUIDE_WIDTH=2`). The guides' first two trials (top-route-11 and top-route-13) ran before the strap change, whose cause, the short straps that left a crossing no place to step onto its track below the south tiles, could also have held their last markers. This run tests whether the guides route once that cause is gone, so that the lane output crossings keep to M7 over the north tiles and stay within the slew limit.

It ran twice in a clone at commit dc78623 with the tile of release-6: first at 8 threads, stopped in its sixth pass, then at 6 threads with `TOP_DETAILED_ROUTE_ITERATIONS=6` and, in the clone only, `-drc_report_iter_step 1` on `detailed_route`, so that every pass wrote its markers. The second gave the same marker counts for passes 0 to 2, and the kernel stopped it for memory in pass 3 (at 19.6 GB, with the highest OOM score, while release-7 placed its top beside it), so its last report is that of pass 2.

Global route
------------

The global route had no overflow, and the guides took all 1,076 crossings::

    Global route overflow: 0 (6_route_overflow_repair.rpt)
    Crossings: 1076 nets over the other tile of a column, 0 with a repeater
    Crossings: 1076 nets guided over the other tile on M7

Setup at SS was -3.5 ps after the repair on global-route parasitics (3 endpoints), and hold +4.0 ps at FF.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers, top-route-15
     - 35,256
     - 4,626
     - 2,246
     - 286
     - 208
   * - Markers, top-route-13 (before the strap change)
     - 35,760
     - 4,702
     - 2,366
     - 446
     - 314

At pass 4 the markers were on M6 and M7, as in top-route-13::

    [INFO DRT-0199]   Number of violations = 208.
    Viol/Layer          M2     M5     M6     V6     M7
    CutSpcTbl            0      0      0     12      0
    Metal Spacing        0      0      1      0     79
    Short                1      2    104      0      6
    eolKeepOut           3      0      0      0      0

In pass 2 (2,246 markers) most markers lie on M2 to M4 in the north band and the row gap, where the guides' ends crowd, and they fell as in the earlier passes. Of the 291 on M6, V6 and M7, 275 are on crossings:

.. list-table::
   :header-rows: 1

   * - Markers on crossings, pass 2
     - Count
   * - M7 spacing to a supply strap, the wire running beside the strap for more than 5 um (most over a whole tile)
     - 73
   * - M6 short with a tile's blockage (at the tile's edge or over it)
     - 75
   * - M6 short with a tile's M6 supply strap
     - 59
   * - V6 cut spacing
     - 40
   * - M7 spacing to a strap, short pieces
     - 15

For example::

    Metal Spacing | net:g_lane\[1\].in_data\[7\] net:VSS | (21.600, 12.736) - (21.632, 127.659) on M7
    Short | inst:g_lane\[4\].u_tile net:g_lane\[5\].in_data\[133\] | (367.605, 16.512) - (368.299, 16.544) on M6

The M7 straps are 0.544 um wide, and the kit's spacing table wants 0.072 um beside any wire wider than 0.033 um. The track next to a strap leaves 0.032 um, so a crossing assigned to it breaks the rule over the whole tile. The router's passes work in windows, and to move such a wire it tries jogs onto M6 over the tile, which the tile's abstract blocks and where its M6 straps lie. That gives the M6 shorts, and the spacing markers stay. The last markers of top-route-13 were on the same layers, but its marker report was not written, so whether they had the same cause is not known.

Wire after pass 4 is 368,459 um, 136,838 um of it on M7 and none on M8.

Fix
---

The route stage puts a thin blockage over the M7 track on each side of every M7 strap before pin access, when guides are on (`clear_strap_tracks` in `flow/crossing_guides.tcl`), so that the track assignment never uses those tracks. Run top-route-16 tests it.
