Tile global route, chain order and placement density
====================================================

Runs tile-place-2 and tile-groute-2 are `make groute-tile THREADS=4` on the tile floorplan of 114.48 x 114.48 um, with the project's scan stitching and a global placement density of 0.60 (0.70 before). Timing is OpenSTA after repair at SS and FF with two corners loaded, 5% derates on cells and nets, 25 ps setup and 8 ps hold uncertainty and ideal clocks, with placement parasitics for tile-place-2 and global-route parasitics for tile-groute-2.

Overflow in tile-groute-d60
---------------------------

Run tile-groute-d60 overflowed 58,028 gcell edges, almost all of them on the vertical layers:

::

    M3              450697        407238           90.36%             0 /  8 / 46280
    M5              332689        261712           78.67%             0 /  5 / 11590
    Total          1650390       1064855           64.52%             7 / 16 / 58028

Its chains were stitched by a temporary stitcher that was used until the project's own was ready. That stitcher sorted the registers by x before y, so each chain climbed from the south edge to the north edge and back at every x position. The placement's net bounding boxes show it. Summed over all signal nets they were 354,524 um tall and 161,846 um wide, and nets of fanout 4 to 6, which are register outputs with their shift connection, were 214,261 um tall and 37,336 um wide. The tallest nets were single shift connections, for example the output of `g_engine[1].u_engine.g_column[17].g_row[1].message_q[5]_reg` at y = 110.7 um driving the SI pin of `u_input_register.data_q[71]_reg` at y = 2.7 um. With the project's stitcher, which orders each chain in serpentine passes by location, the same scripts routed without overflow (tile-groute-1), and the total wirelength fell from 699,584 um to 420,178 um. The d60 overflow therefore came from the chain order, not from the floorplan or the engine wiring.

Placement density
-----------------

At a density of 0.70 each engine was packed into the middle of its band, with empty margins at the band edges (`tile_place_layout.png`). At 0.60 the engines fill their bands. The engine bands are at 54% utilization and the spine at 59.7%, the highest of the bands, so 0.60 sits just above it. The route stayed free of overflow, and setup at SS after global route improved from +29.9 ps to +63.1 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Wirelength (um)
   * - tile-groute-1
     - 0.70
     - 29.9
     - 4.2
     - 0
     - 420,178
   * - tile-groute-2
     - 0.60
     - 63.1
     - 0.8
     - 0
     - 433,257

The congestion by layer of tile-groute-2:

::

    M2              309444        149004           48.15%             0 /  0 /  0
    M3              450697        238822           52.99%             0 /  0 /  0
    M4              345483        137928           39.92%             0 /  0 /  0
    M5              332689         66367           19.95%             0 /  0 /  0
    M6              212020         35533           16.76%             0 /  0 /  0
    Total          1650333        627654           38.03%             0 /  0 /  0

The worst setup paths at SS after global route are the last registers of chains 0, 5 and 1 in the output buffer to their `scan_out` pins on the west edge (63.1 ps, 66.7 ps, 89.1 ps), which the flow times against the functional clock, then the channel registers into the first stage of the correction counter (65.1 ps and 72.0 ps) and the engine's load and iteration paths into the message registers (100 ps and more). The worst hold path at FF is `scan_in[2]` into its first register (0.8 ps), with the tile inputs into the input register next (3.8 ps). Hold is judged again after the clock tree.

`tile_groute_2_layout.png` shows the cells by band (input register green, engine 0 blue, spine orange, engine 1 purple, signal pins red). `tile_groute_2_congestion.png` shows, for each gcell, the highest use of a routing layer's tracks by the global route, drawn from the route's own wires against the layer's tracks less the 25% adjustment. It runs from light blue below 40% through orange at 80% to dark red at 100%, and M3 under the engines is the busiest layer, with a few single gcells at 100%.

Utilization
-----------

The core is sized from the cell area of the scan netlist (6,649.5 um2) times an area growth, at 54% utilization, and rounded to a multiple of 2.16 um. A working-copy run with a growth of 1.08 placed at 50.3%, because repair and taps added only 2.9% (6,843 um2 of cells and taps from 6,649.5 um2). With a growth of 1.03 and rounding to the nearest multiple instead of up, the core is 112.32 um square and the placed tile is at 54.21%.

Top floorplan
-------------

Run top-floorplan-1 is `make floorplan-top` from the top's scan netlist and the tile abstract written from the tile floorplan. The die is 501.77 x 266.76 um, larger than the first estimate of 470 x 245 um because the tile is 114.48 um instead of 105 um. The channels between tiles in a row are 9.94 um, the gap between the rows 11.88 um and the west, south and north bands 11.88 um, so that the tiles stay on the sites and on the M4 and M5 tracks. The west band holds 1,846 um2 of counters, register port and reset cells, 65% of its area, and the south and north bands 8% each. `scripts/check_floorplan.py top` passes on it.

Not run: clock tree, detailed route, and the top's placement and power grid.
