Crossing guides with the strap tracks blocked
=============================================

Run top-route-16 repeats run top-route-15 (the tree database of top-route-14, guides of the second form, `TOP_DETAILED_ROUTE_ITERATIONS=6`, a marker report at every pass) at commit 8b7f764, which puts a thin blockage over the M7 track on each side of every M7 strap before pin access. The route stage made 592 of them, two for each of the 296 straps::

    Crossings: 592 blockages beside the M7 straps
    Global route overflow: 0 (6_route_overflow_repair.rpt)

Setup at SS was -5.9 ps on global-route parasitics before the repair and +12.5 ps after it.

The first session ran at 4 threads beside release-7's top. Its pass 0 ended with 43,523 markers, against 35,256 without the blockages, and the kernel stopped it for memory at the start of pass 1 (19.1 GB, with the highest OOM score, while release-7's ECO route and a CI run ran beside it). A second session at 8 threads was running when this record was written. Whether the blockages take away the M7 spacing and M6 short markers of top-route-15 is therefore not known yet.
