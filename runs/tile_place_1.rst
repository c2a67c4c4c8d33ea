Tile placement and global route
===============================

Run tile-place-1 is `make place-tile THREADS=4` with a placement density of 0.70, the setting before runs tile-place-2 and tile-groute-2, on a tile floorplan of 113.4 x 113.4 um (core 12,616 um2). Timing is OpenSTA after repair at SS and FF with two corners loaded, 5% derates on cells and nets, 25 ps setup and 8 ps hold uncertainty, ideal clocks and placement parasitics.

::

    cells = 39774
    buffers = 1668
    slvt_pct = 12.1
    cell_area_um2 = 6787.0
    utilization_pct = 54.18
    setup_wns_slow_ns = 0.0670
    hold_wns_slow_ns = 0.0162
    hold_wns_fast_ns = 0.0037

The worst setup path runs from a channel register of `g_engine[0].u_engine` into the first stage of the correction counter (67 ps of slack), followed by the output buffer to the scan outputs. The iteration loop itself is not among the worst paths at placement. The worst hold paths are the tile inputs into the input register (3.7 ps at FF). `scripts/check_floorplan.py` passes on this placement: bands in order input, engine 0, spine, engine 1, pins on their edges, eight chains of 924 and 925 flops, all 7,399 flops on a chain.

Global route
------------

Run tile-groute-1 is `make groute-tile THREADS=4` on that placement. The global route completes with no overflow, and setup at SS with global-route parasitics keeps +29.9 ps:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              309442        134592           43.50%             0 /  0 /  0
    M3              450697        217159           48.18%             0 /  0 /  0
    M4              345483        133731           38.71%             0 /  0 /  0
    M5              332689         73081           21.97%             0 /  0 /  0
    M6              212020         44627           21.05%             0 /  0 /  0
    Total          1650331        603190           36.55%             0 /  0 /  0

    setup_wns_slow_ns = 0.0299
    hold_wns_slow_ns = 0.0173
    hold_wns_fast_ns = 0.0042

The stage then stopped on `[ERROR GUI-0072] "Routing Congestion" is not populated with data`, because OpenROAD's heat map is empty in a batch session, so that run wrote no database and no congestion picture. The stage now draws the map from the route's own wires. The overflow of the earlier development run tile-groute-d60 (58,028 gcell edges on M3 and M5) came from a temporary chain order, and the placement density was then lowered to 0.60, as recorded in "Tile global route, chain order and placement density". Detailed routing was not run.
