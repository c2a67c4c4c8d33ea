Top with the lane statistics beside the tiles
=============================================

Run top-route-5 is the first top built after the lane statistics moved beside their tiles (doc/design_review.rst, rows L1 to L4). Each lane's counters, snapshot copy and read-chain stage now sit in the row gap (even lanes) or the north band (odd lanes), and the west band keeps only the register bridge, the register file and the reset control. The tiles were linked by the views of run tile-route-3 on copies. The stages ran at 8 threads. The run was made twice on the same synthesis: a first attempt that showed three faults in the flow, and a second one with the fixes of commit 4f6f9bb, which reached the detailed route.

Synthesis and placement
-----------------------

Synthesis gave 18,476 cells. The bands were filled as follows at placement, with setup at SS +5.2 ps on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Band
     - Cells
     - Utilization
   * - row gap
     - 5,928
     - 17%
   * - north
     - 9,095
     - 26%
   * - south
     - not kept
     - 8%
   * - west
     - 981
     - 5%

The west band dropped from 12,454 cells (61%) in top-route-4 to 981, so the detours of the snapshot enable tree through the band are gone.

First attempt
-------------

At global route, hold at FF was -213 ps on the register file's read hold registers. They were clocked 330 ps late, because the tree builder had placed buffers of the west group's branch over the tiles and legalization had moved them to x = 128 um, far from their registers. Two further faults were in the route stage. Its slack floor passed a value already in picoseconds through the unit conversion again and printed -2.57e13, and its crossing guard flagged every cell of a crossing net, not only the cells standing between the bands.

Fixes in commit 4f6f9bb:

* `flow/cts_top.tcl` moves every cell of a band's tree that stands over a tile within 20 um of the band into the band (`TOP_BAND_REACH`) before the branches are joined.
* `flow/route.tcl` compares the slack in its own units, and the crossing guard names only cells of crossing nets between the bands. The guard was seen to fail on a probe buffer placed on a crossing net.
* A scripted ECO stage of the top (`7_eco.odb` from `6_route.odb`) was added, so the final top is taken from it.

Second attempt
--------------

The tree now clocks the tile pins within 3.0 ps of each other and every top port register within 44.4 ps of the mean:

::

    Corner slow: tile pins 257.3 to 260.3 ps (spread 3.0)
    top clk registers 473.1 to 507.6 ps, mean 480.9 ps, spread 34.5 ps (26.0 ps at FF)
    port registers -7.1 to +26.3 ps against the mean, 0 outside 44.4 ps
    flat skew worst 45.3 ps (lane output), statistics 41.7 ps, reset 39.8 ps (48.2 ps at FF)

The tree has 23 taps in four groups (row gap, north, south, west). Hold repair in the clock-tree stage added 3,095 cells, against 2,671 in top-route-4. The split between lane-input paths and register paths was not kept for this run. After the tree, setup was +5.4 ps at SS and hold +8.4 ps at FF with 25,489 cells.

Global route left no overflow. Setup at SS was -24.6 ps before repair and -3.0 ps after it, and hold at FF +8.8 ps. The 1,076 crossing nets kept no repeater. The detailed route left 14,540 violations after iteration 0 and 10,132 at 30% of iteration 1, when the machine was shut down and the run ended.

What the run shows
------------------

* With the statistics beside the tiles, the top places and routes globally with setup within 3 ps and hold met, where top-route-4 stopped at -4.6 ns.
* The designed tree delivers what the plan asks at placement: tile pins within 3 ps and every port register inside the skew bar.
* The hold cell count stays in the thousands, mostly on the lane inputs under the derates. It was not split by path in this run.

Not run: the rest of the detailed route, extraction, the ECO stage, IR on this database and the sign-off. These come from the whole sign-off run that followed (run release-1).
