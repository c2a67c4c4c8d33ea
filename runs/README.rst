Runs
====

Each row is one run of the flow. Synthesis and scan rows are timed by OpenSTA on the netlist in mode `func`, with ideal clocks and no wires, so their slack leaves out wire delay and the clock tree. Overflow and DRC do not apply before global route and routing. Area is the cell area of the netlist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - tile
     - synthesis
     - 39.4
     - 0
     - -14.0
     - n/a
     - n/a
     - 6,390
     - Tile synthesis mapping
   * - synth-2
     - tile
     - synthesis
     - 109.6
     - 0
     - -10.3
     - n/a
     - n/a
     - 6,062
     - Tile synthesis mapping
   * - synth-3
     - tile
     - scan
     - 246.7
     - 0
     - -2.6
     - n/a
     - n/a
     - 6,110 (before scan)
     - Tile synthesis mapping
   * - synth-4
     - top
     - scan
     - 323.0
     - 0
     - -341.9
     - n/a
     - n/a
     - 2,615 (tiles excluded)
     - Constraints at early sign-off
   * - tile-place-1
     - tile
     - placement
     - 67.0
     - 0
     - 3.7 (FF), 16.2 (SS)
     - n/a
     - n/a
     - 6,787 (cells), 6,836 with taps
     - Tile placement and global route
   * - tile-groute-1
     - tile
     - global route
     - 29.9
     - 0
     - 4.2 (FF), 17.3 (SS)
     - 0
     - n/a
     - 6,787
     - Tile placement and global route
   * - tile-groute-d60
     - tile
     - global route
     - -19.7
     - -145
     - 1.8 (FF), 8.6 (SS)
     - 58,028
     - n/a
     - 6,801
     - Tile placement and global route
   * - tile-place-2
     - tile
     - placement
     - 70.0
     - 0
     - 0.4 (FF), 8.5 (SS)
     - n/a
     - n/a
     - 6,791 (cells), 6,840 with taps
     - Tile global route, chain order and placement density
   * - tile-groute-2
     - tile
     - global route
     - 63.1
     - 0
     - 0.8 (FF), 9.3 (SS)
     - 0
     - n/a
     - 6,791
     - Tile global route, chain order and placement density
   * - top-floorplan-1
     - top
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,615 (tiles excluded)
     - Tile global route, chain order and placement density
   * - tile-route-1
     - tile
     - clock tree
     - 18.7
     - 0
     - 8.9 (FF), 12.4 (SS)
     - n/a
     - n/a
     - 7,228
     - Tile clock tree, route and finish
   * - tile-route-1
     - tile
     - global route, repaired (stopped in detailed route)
     - 12.9
     - 0
     - 5.3 (FF), 21.8 (SS)
     - 0
     - n/a
     - 7,240
     - Tile clock tree, route and finish
   * - tile-route-2
     - tile
     - clock tree
     - 25.9
     - 0
     - 8.1 (FF), 11.2 (SS)
     - n/a
     - n/a
     - 7,233
     - Tile clock tree, route and finish
   * - tile-route-2
     - tile
     - global route, repaired
     - 2.4
     - 0
     - -7.5 (FF), 13.7 (SS)
     - 0
     - n/a
     - 7,247
     - Tile clock tree, route and finish
   * - tile-route-2
     - tile
     - final, extracted (sign-off)
     - -28.6
     - -28.6
     - -4.1 (FF)
     - 0
     - 0
     - 7,247
     - Tile clock tree, route and finish
   * - top-floorplan-2
     - top
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Top power grid, placement, clock tree and global route
   * - top-route-1
     - top
     - global route (tile floorplan abstract and synthesis model)
     - -5,948
     - -2,485,034
     - -1,331 (FF)
     - 28
     - n/a
     - 3,602
     - Top power grid, placement, clock tree and global route
   * - top-route-2
     - top
     - placement
     - -349.4
     - -11,511
     - -25.6 (FF), 7.8 (SS)
     - n/a
     - n/a
     - 3,447
     - Top power grid, placement, clock tree and global route
   * - top-route-2
     - top
     - clock tree
     - -481.0
     - -17,145
     - -162.0 (FF)
     - n/a
     - n/a
     - 3,584
     - Top power grid, placement, clock tree and global route
   * - top-route-2
     - top
     - detailed route, stopped after iteration 1
     - -772.7
     - -170,217
     - -618.5 (FF), -680.9 (SS)
     - 0
     - 5,201
     - 3,615
     - Top power grid, placement, clock tree and global route
   * - ir-1
     - both
     - IR map at 1.25 times virus power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 0.52% VDD, 0.56% VSS; top before route 3.56% VDD, 2.99% VSS
     - Static IR drop at the power virus
   * - flat-2
     - both
     - flat timing, final netlists, func
     - -923.0
     - n/a
     - -492.1 (FF), -544.6 (SS)
     - n/a
     - n/a
     - n/a
     - Flat timing across the hierarchy
   * - signoff-1
     - tile
     - whole sign-off (OPEN)
     - -28.6
     - -28.6
     - -4.1 (FF)
     - n/a
     - 0
     - 7,247
     - Whole sign-off runs, first pass
   * - signoff-1
     - top
     - whole sign-off (OPEN on the second run)
     - -595.0
     - n/a
     - -544.6 (SS)
     - n/a
     - 241
     - 3,615
     - Whole sign-off runs, first pass
   * - ir-2
     - top
     - IR map at 1.25 times virus power, routed top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.77% VDD, 2.74% VSS (2.77% worst cell with the tiles' drop)
     - Static IR drop of the routed top
   * - tile-route-3
     - tile
     - synthesis (40,228 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,200
     - Tile rebuilt from synthesis, route and ECO
   * - tile-route-3
     - tile
     - placement (55.19% of the core)
     - 99.5
     - 0
     - 0.0 (FF)
     - n/a
     - n/a
     - 6,914
     - Tile rebuilt from synthesis, route and ECO
   * - tile-route-3
     - tile
     - global route
     - 96.5
     - 0
     - 0.1 (FF)
     - 0
     - n/a
     - 6,914
     - Tile rebuilt from synthesis, route and ECO
   * - tile-route-3
     - tile
     - clock tree
     - 41.3
     - 0
     - 7.2 (FF)
     - n/a
     - n/a
     - 7,427
     - Tile rebuilt from synthesis, route and ECO
   * - tile-route-3
     - tile
     - detailed route
     - 49.2
     - 0
     - 7.4 (FF)
     - 0
     - 0
     - 7,437
     - Tile rebuilt from synthesis, route and ECO
   * - tile-route-3
     - tile
     - ECO and final, extracted
     - 30.5
     - 0
     - 1.3 (FF)
     - 0
     - 0
     - 7,437
     - Tile rebuilt from synthesis, route and ECO
   * - signoff-2
     - tile
     - whole sign-off (PASS)
     - 30.5
     - 0
     - 1.3 (FF)
     - n/a
     - 0
     - 7,437
     - Whole sign-off run of the tile
   * - top-cts-1
     - top
     - clock tree, on the placement of top-route-2
     - -437.6
     - n/a
     - -20.7 (FF) before repair
     - n/a
     - n/a
     - n/a
     - Top clock structure at placement
   * - top-route-3
     - top
     - detailed route, 3 iterations, repair off
     - n/a
     - n/a
     - n/a
     - 0
     - 2,218
     - n/a
     - Top detailed-route markers in the west band
   * - top-route-4
     - top
     - clock tree
     - -111.1
     - -2,926
     - 9.6 (FF)
     - n/a
     - n/a
     - 3,613 (placed)
     - Top with the designed clock, the new grid and the corridor repeaters
   * - top-route-4
     - top
     - global route, stopped in repair
     - -4,625.7
     - -1,611,894
     - -767.7 (FF)
     - 0
     - n/a
     - n/a
     - Top with the designed clock, the new grid and the corridor repeaters
   * - ir-3
     - top
     - IR map, new grid on the routed top of top-route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 1.486% VDD, 1.403% VSS at the virus power
     - Top power grid for the static IR drop
   * - ir-4
     - tile
     - IR map at 1.25 times virus power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.552% VDD, 0.578% VSS
     - Static IR drop of the rebuilt tile
   * - traffic-1
     - both
     - instance power by traffic, previous netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - virus 441.8 mW for the die
     - Power virus against other traffic
   * - traffic-2
     - both
     - instance power, codeword virus
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - virus 475.6 mW for the die
     - see runs/power_traffic_2.rst
   * - traffic-3
     - both
     - instance power, (a, ~a, a, ~a) virus
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - virus 489.8 mW for the die
     - see runs/power_traffic_3.rst
   * - top-route-5 (first attempt)
     - top
     - global route
     - not kept
     - not kept
     - -213 (FF)
     - 0
     - n/a
     - n/a
     - Top with the lane statistics beside the tiles
   * - top-route-5
     - top
     - clock tree
     - 5.4
     - not kept
     - 8.4 (FF)
     - n/a
     - n/a
     - n/a
     - Top with the lane statistics beside the tiles
   * - top-route-5
     - top
     - detailed route, ended at iteration 1
     - -3.0 (global route)
     - not kept
     - 8.8 (FF, global route)
     - 0
     - 10,132 router markers at 30% of iteration 1
     - n/a
     - Top with the lane statistics beside the tiles
   * - release-1
     - tile
     - sign-off, SIGNOFF PASS
     - 38.6
     - 0
     - 1.2 (FF)
     - 0
     - 0
     - 7,437
     - Release run 1
   * - release-1
     - top
     - sign-off, slack, electrical and ir open
     - -3.4
     - -3.4
     - 9.5 (FF)
     - 0
     - 0
     - 3,914 (tiles excluded)
     - Release run 1
   * - tile-route-4
     - tile
     - views (after ECO)
     - 24.8
     - 0
     - 5.5 (FF)
     - 0
     - 0
     - n/a
     - Release run 1 (the fix of the crossing slew)
   * - tile-route-5
     - tile
     - ECO, stopped in its detailed route
     - 24.8 (before the ECO)
     - 0
     - 5.5 (FF, before the ECO)
     - 0
     - 1,229 router markers after the ECO's second iteration
     - n/a
     - Tile with the crossing load and transition limit
   * - top-route-6
     - top
     - finish, `signoff run --only` power, ir, slack, electrical, clocks
     - -18.2
     - -133.9
     - 9.8 (FF)
     - 0
     - 0
     - 3,949 (tiles excluded)
     - Top with the registered access address and the south band straps
   * - release-2
     - tile
     - sign-off, ir open
     - 55.5
     - 0
     - 6.5 (FF)
     - 0
     - 0
     - 7,460
     - Release run 2
   * - release-2
     - top
     - sign-off from the route stage (ECO failed); drc, levels and record fail, slack and electrical open
     - 40.0
     - 0
     - -0.09 (FF)
     - 0
     - 0 (route stage), 921 left by the ECO
     - 3,956 (tiles excluded)
     - Release run 2
   * - ir-5
     - tile
     - grid of the release-2 tile rebuilt, own IR map
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,460
     - Tile drop at the lane output drivers
   * - tile-place-2
     - tile
     - detailed route, stopped in iteration 0
     - 17.5 (clock tree)
     - 0
     - 6.7 (FF, clock tree)
     - 0
     - not reached
     - n/a
     - Hot spots cleared
   * - top-route-7
     - top
     - global route, stopped in its extra iterations
     - n/a
     - n/a
     - n/a
     - not removed
     - not reached
     - n/a
     - Wide crossing wires at global route
   * - top-eco-1
     - top
     - ECO on the route-stage database of run release-2, detailed route clean in its third session
     - 40.6
     - 0
     - 9.7 (FF)
     - 0
     - 0
     - n/a
     - ECO route in sessions of its own
   * - top-route-8
     - top
     - global route (trials), then the route stage stopped in its first detailed pass
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - n/a
     - Where the crossings run
   * - release-3
     - tile
     - detailed route (44,906 cells, 55.39% placed); ECO route stopped twice on pins without access points, finished from the route stage
     - 31.6
     - 0
     - 6.6 (FF)
     - 0
     - 0
     - 7,469
     - Release run 3
   * - release-3
     - tile
     - whole sign-off (FAIL: electrical, record)
     - 31.6
     - 0
     - 6.6 (FF)
     - n/a
     - 0
     - 7,469
     - Release run 3
   * - top-route-9
     - top
     - detailed route (25,713 cells after the tree); ECO not finished (one session stopped at a pin without access point, one killed for memory)
     - 11.4 (extracted, before the ECO)
     - 0
     - -1.4 (FF, before the ECO)
     - 0
     - 0
     - 3,954
     - Top with the crossing fix
   * - top-gr-1
     - top
     - global route trials on the tree database of run top-route-9 (resistance-aware, channel adjustments, the router's grid read out)
     - -7.9 to +3.3 (global route)
     - n/a
     - n/a
     - 0
     - not reached
     - n/a
     - Why the crossings avoid M7 over the tiles
   * - top-route-10
     - top
     - detailed route with crossing guides and resistance-aware global route; stopped after the first pass (32,442 markers)
     - 34.8 (after repair, estimate)
     - n/a
     - 9.3 (FF, estimate)
     - 0
     - 32,442 (pass 0)
     - n/a
     - Crossings guided over the tiles
   * - top-route-11
     - top
     - detailed route with crossing guides; 91 markers after pass 18 (V7 and M8), then killed for memory (37.6 GB)
     - 17.4 (after repair, estimate)
     - n/a
     - 8.5 (FF, estimate)
     - 0
     - 91 (pass 18)
     - n/a
     - Crossings guided over the tiles
   * - release-4
     - tile
     - whole sign-off (SIGNOFF PASS); ECO by one SLVT swap, no wire changed
     - 31.6
     - 0
     - 6.6 (FF)
     - 0
     - 0
     - 7,469
     - Release run 4
   * - release-4
     - top
     - whole sign-off (FAIL: slack on a stale pending row, clocks, routing, record; open: electrical), then slack and record PASS and clocks, routing and electrical open on a rerun
     - 22.5
     - 0
     - 9.5 (FF)
     - 0
     - 0
     - 3,978
     - Release run 4
   * - top-route-12
     - top
     - detailed route of the second clock structure at 64 um spacing and double width; stopped after pass 7 (297 markers, 279 rectangle-only on M4 and M5)
     - 31.5 (after the tree, estimate)
     - 0
     - 8.5 (FF, after the tree, estimate)
     - 0
     - 297 (pass 7)
     - 4,014
     - Top clock structure, second form
   * - top-cts-2
     - top
     - clock tree at 90 um spacing (tile pins 275.3 to 277.6 ps at SS)
     - 33.3 (after the tree, estimate)
     - 0
     - 8.4 (FF, after the tree, estimate)
     - n/a
     - n/a
     - n/a
     - Top clock structure, second form
   * - top-place-1
     - top
     - placement with a fanout bound of 32
     - 56.5 (estimate)
     - 0
     - 13.3 (SS, estimate)
     - n/a
     - n/a
     - 3,505
     - Top clock structure, second form
   * - release-5
     - tile
     - whole sign-off (SIGNOFF PASS); the same tile as release-4
     - 31.6
     - 0
     - 6.6 (FF)
     - 0
     - 0
     - 7,469
     - Release run 5
   * - release-5
     - top
     - whole sign-off (FAIL: record on release-4's figures; open: electrical and routing; clocks and slack pass), record PASS on a rerun; the ECO's third route session started by hand
     - 27.8
     - 0
     - 9.8 (FF)
     - 0
     - 0
     - 4,120
     - Release run 5
   * - top-route-13
     - top
     - detailed route of release-5's tree with the router loaded in M2 to M7 and the second crossing guides; stalled at 288 markers on M6 and M7 and stopped by the kernel in pass 8 (no M8 wire in any pass)
     - 12.4 (global route)
     - 0
     - n/a
     - 0
     - 288 (pass 7)
     - n/a
     - Detailed route layer range, and the second form of the crossing guides
   * - traffic-4
     - both
     - instance power and IR maps of four traffics on the release-5 netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - virus 519.1 mW for the die; with the tiles 3.197% VDD and 3.103% VSS at 1.25 times
     - see runs/power_traffic_4.rst
   * - release-6
     - tile
     - whole sign-off (SIGNOFF PASS); the same tile as release-4 and release-5
     - 31.6
     - 0
     - 6.6 (FF)
     - 0
     - 0
     - 7,469
     - Release run 6
   * - release-6
     - top
     - detailed route without M8 stalled at 32 markers and was stopped by the kernel in pass 14; no database
     - 12.4 (global route)
     - 0
     - n/a
     - 0
     - 32 (pass 13)
     - n/a
     - Release run 6
   * - top-route-14
     - top
     - release-6's floorplan with the south band's short straps ended at their highest stack, routed without M8 to 0 markers, ECO clean in its second session, final database and GDS (sign-off not ended at the record)
     - 34.0 (ECO, extracted)
     - 0
     - 9.5 (FF, ECO, extracted)
     - 0
     - 0
     - n/a
     - South band straps that leave the crossings room
   * - tile-grid-1
     - both
     - IR maps at the envelope of traffic-4's tables, the tile's grid rebuilt at M5 pitches of 5.4, 3.6 and 2.7 um on release-5's layout, and the top with chosen layers ideal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 0.938%, 0.547%, 0.394% VDD at 1.25 times; top with the tiles 3.566% VDD (old grid)
     - Tile grid at the lane output drivers
   * - top-route-15
     - top
     - top-route-14's tree database routed with the second form of the crossing guides; detailed route stalled on M6 and M7 as in top-route-13 and was stopped in pass 5; a second session reported its markers to pass 2
     - -3.5 (global route)
     - -0.003
     - 4.0 (FF, global route)
     - 0
     - 208 (pass 4)
     - n/a
     - Crossing guides on the release-6 floorplan
   * - release-7
     - tile
     - whole sign-off (SIGNOFF PASS) with the M5 straps at 2.7 um
     - 24.0
     - 0
     - 6.8 (FF)
     - 0
     - 0
     - 7,486
     - Release run 7
   * - top-route-16
     - top
     - as top-route-15 with the M7 tracks beside the straps blocked; 1 marker after seven passes (a run limit), every crossing over the tile on M7; no ECO or sign-off
     - 12.5 (global route)
     - 0
     - 8.3 (FF, global route)
     - 0
     - 1 (pass 6)
     - n/a
     - Crossing guides with the strap tracks blocked
   * - release-7
     - top
     - whole sign-off (SIGNOFF FAIL: clocks failed on one leaf's slew, electrical open on 155 crossing receivers; 28 passed)
     - 38.7
     - 0
     - 10.0 (FF)
     - 0
     - 0
     - 4,145
     - Release run 7
   * - top-cts-3
     - top
     - clock tree on release-7's placement with the stray leaf moved and the clock wires at the structure's extracted figures; lane registers on the balance target, 3,004 hold buffers
     - 28.8 (after the tree, estimate)
     - 0
     - 8.8 (FF, after the tree, estimate)
     - n/a
     - n/a
     - 3,974
     - Top clock: a stray leaf and the wire estimate
   * - top-route-17
     - top
     - release-7's placed top and tile with the leaf move and the crossing guides on, 64 passes at 8 threads, through ECO, GDS and sign-off (SIGNOFF FAIL on `record` alone: wire length 11.5% under release-7's; 29 passed, `electrical` and `clocks` among them)
     - 39.6
     - 0
     - 5.0 (FF)
     - 0
     - 0
     - 4,136
     - Guided top through its ECO and sign-off
   * - top-route-18
     - top
     - run top-cts-3's tree (wire figures from extraction) routed to 0 markers in six passes, through ECO, GDS and sign-off (SIGNOFF FAIL on `record` alone, cell area 3.4% under top-route-17's; SIGNOFF PASS with `--record`); own clock check 9 misses against 22, flat timing passes
     - 32.0
     - 0
     - 5.8 (FF)
     - 0
     - 0
     - 3,995
     - Top with the tree balanced on extracted wire figures
   * - top-cts-4
     - top
     - clock check on top-route-18 with the gate output's early and late difference taken off each gate group (9 misses to 2); clock tree on release-7's placement with early leaves delayed in front of their leaf buffers; detailed route stopped in its first pass
     - 28.8 (after the tree, estimate)
     - 0
     - 8.8 (FF, after the tree, estimate)
     - n/a
     - n/a
     - 3,970
     - Top clock: gate groups and padded leaves
   * - release-8
     - tile
     - whole sign-off (SIGNOFF PASS), the same figures as release-7
     - 24.0
     - 0
     - 6.8 (FF)
     - 0
     - 0
     - 7,486
     - Release run 8
   * - release-8
     - top
     - whole sign-off with early leaves delayed in front of their leaf buffers (SIGNOFF FAIL on `record` alone, setup above top-route-18's figure; SIGNOFF PASS with `--record`); own clock check 3 misses, flat timing passes
     - 54.9
     - 0
     - 4.2 (FF)
     - 0
     - 0
     - 3,987
     - Release run 8
