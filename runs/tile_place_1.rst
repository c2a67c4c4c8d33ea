Tile placement and global route
===============================

Run tile-place-1 is `make place-tile THREADS=4` from commit recorded in the README, on the tile floorplan of 113.4 x 113.4 um (core 12,616 um2). Timing is OpenSTA after repair at SS and FF with two corners loaded, 5% derates on cells and nets, 25 ps setup and 8 ps hold uncertainty, ideal clocks and placement parasitics.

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

The stage then stopped on `[ERROR GUI-0072] "Routing Congestion" is not populated with data`, because the congestion heat map is read from the GUI's data, which a batch session does not fill. So the stage wrote no `5_groute.odb` and no congestion picture, and `make groute-tile` exits with an error. The figures above come from the reports that the stage wrote before that line. M3 carries the most demand (48%) although the check wiring was planned east to west, so the block columns are not yet spread across the bands as intended.

An earlier route of a working copy of the scripts during development (run tile-groute-d60, placement density 0.62) overflowed 58,028 gcell edges, 46,280 of them on M3 and 11,590 on M5, and lost 59 ps of setup to route wires. Its scripts were changed before they were committed, and we have not isolated which change removed the overflow, so that run decides nothing beyond showing that the vertical layers are the ones at risk.

The placement picture (`tile_place_layout.png`, drawn from `4_place.odb` by the global-route stage's drawing code with the supply pins left out) shows each engine packed into the middle of its band at the placement density of 0.70, with empty margins at the band edges. Detailed routing was not run.
