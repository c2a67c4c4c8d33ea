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

The global route of the same floorplan does not converge. Run tile-groute-d60 (a working copy of the flow with a placement density of 0.62, otherwise the committed settings) ended with 58,028 overflowed gcell edges, nearly all vertical:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              309501        153511           49.60%             3 /  1 / 81
    M3              450697        407238           90.36%             0 /  8 / 46280
    M4              345483        186117           53.87%             3 /  1 / 70
    M5              332689        261712           78.67%             0 /  5 / 11590
    M6              212020         56277           26.54%             1 /  1 /  7
    Total          1650390       1064855           64.52%             7 / 16 / 58028

With the wires of that route, setup at SS fell from +39.5 ps at placement to -19.7 ps. The horizontal layers are half used while M3 and M5 overflow, so the check wiring does not yet run east to west as the floorplan intends. The placer is free to place each engine's variables anywhere in the 113 x 51 um band, and nothing yet spreads the 18 block columns across the band's width. The placement picture (`tile_place_layout.png`, drawn from `4_place.odb` by the global-route stage's drawing code with the supply pins left out) also shows each engine packed into the middle of its band at the placement density of 0.70, with empty margins at the band edges, so the local track demand is higher than the band's average utilization suggests. Spreading the block columns across the band and a placement density nearer the utilization are the next changes to the floorplan, judged again at global route before detailed routing starts. Detailed routing was not run.
