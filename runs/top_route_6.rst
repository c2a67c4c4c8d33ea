Top with the registered access address and the south band straps
==================================================================

Run top-route-6 is a trial of the top's changes after run release-1, built before a tile with the new lane output constraints existed. It takes the RTL of commit 59b6a72 (each lane registers the access address before decoding it) and the grid of commit 66afddd (short M7 straps over the south band's top rows), and links the tiles of run release-1 through copies of their views. It ran from synthesis to the finish stage at 6 threads in a folder of its own, beside the tile's flow, and was judged by `signoff run --only` on that database. A first trial with the old grid (same RTL) reached global route and was stopped in detailed route to free its cores.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - synthesis
     - n/a
     - n/a
     - 18,478 cells
   * - clock tree, placement parasitics
     - +6.6
     - +8.1
     - 25,487 cells
   * - global route, after repair
     - +3.9
     - +7.9
     - overflow 0 (the old grid gave +3.5 ps and +8.0 ps)
   * - detailed route
     - n/a
     - n/a
     - 0 violations after 8 iterations (15,247 after the first), 58 minutes
   * - ECO, before
     - -12.2
     - -3.6
     - 533 slew misses on extracted parasitics
   * - ECO, after
     - -18.2
     - +9.8
     - 534 slew misses, 0 violations after its route, 40 minutes

The access address path is gone from the worst paths. The south band straps cost no routability: global route had no overflow and detailed route converged as fast as in run release-1 (14,481 violations after the first iteration there).

Sign-off
--------

``signoff run --only power,ir,slack,electrical,clocks`` on the finished database, with the tile run of release-1 under `build/signoff` for the tiles' power:

::

    PASS  power        4 of 4 items passed, 256 s
    FAIL  ir           2 of 3 items passed, 617 s
            fail pending/*: nothing fails under the pending row riesa_top:ir: remove the row
    PASS  clocks       16 of 16 items passed, 593 s
    OPEN  slack        29 of 30 items passed, 172 s
            fail setup/func/SS: -0.018235 ns (at least 0), g_lane[7].u_statistics.u_corrected.high[4]_reg/QN
            to g_lane[7].u_statistics.u_corrected.held[26]_reg/D; 17 of 12099 endpoints miss, by 0.1339 ns in all
    OPEN  electrical   7 of 13 items passed, 172 s
            fail slew/func/SS: 517 pins over; worst g_lane[0].u_lane_output.g66/A 0.6944 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-1
     - Run top-route-6
   * - IR drop, VDD, at the virus power
     - 1.895% (south band, lane 5's input logic)
     - 1.538% (10.77 mV, lane 5's tile pins)
   * - IR drop, VSS, at the virus power
     - within 1.8%
     - 1.50% (10.51 mV, lane 5's tile pins)
   * - power of the die
     - 438.3 mW
     - 438.7 mW
   * - setup at SS
     - -3.4 ps (access address)
     - -18.2 ps (a statistics counter)
   * - hold at FF
     - +9.5 ps
     - +9.8 ps
   * - slew misses at SS
     - 604
     - 517

The top's IR share is met on both rails. The own map (`make ir-top` on this database, with the sign-off's instance power of both levels) reads at 1.25 times the virus power:

::

    riesa_top VDD: 1.567% at the workload power, share 1.8%, 1.959% against 2.250% at 1.25 times
    riesa_top VDD with the blocks' own drop: worst 17.575 mV (2.511%) at (348.27, 88.29) um, against 3.0%
    riesa_top VSS: 1.618% at the workload power, share 1.8%, 2.023% against 2.250% at 1.25 times
    riesa_top VSS with the blocks' own drop: worst 18.199 mV (2.600%) at (282.37, 187.50) um, against 3.0%

.. image:: top_route_6_top_VDD.png

.. image:: top_route_6_top_VSS.png

The maps with the tiles' own drop added are `top_route_6_top_VDD_tiles.png` and `top_route_6_top_VSS_tiles.png`.
 The slew misses are the lane output crossings of the release-1 tiles, whose drivers were sized for 5 fF, so this figure says nothing about the fix of run tile-route-5.

The new setup miss
------------------

The 17 missing endpoints are the snapshot registers of the statistics counters. The path runs from the counter's upper part through the detection of a full count to every bit of the snapshot::

    528.2  g_lane[7].u_statistics.u_corrected.high[4]_reg/CLK
    611.4  high[4]_reg/QN
    714.4  hold6929/Y (HB4xp67_ASAP7_75t_L)
    ...    11 OR gates in a chain (OR5x1, OR4x1, OR3x1)
   1349.3  g_lane[7].u_statistics.u_corrected.held[26]_reg/D
   1362.8  capture clock, 474.8 ps after its edge

Three causes add up. Synthesis maps the 33-input AND of the full count as a chain of 11 OR gates, about 530 ps at SS, although a tree would take three levels. The launching register is clocked 53 ps after the capturing one, inside one lane's counters. The ECO stage's hold repair, with its 10 ps margin, put a 102 ps delay cell on the launching register's output, which feeds this path as well as the short one that it mended. Before the ECO the same kind of path missed by 12.2 ps in lane 0.

We tried writing the AND as a parallel prefix in the RTL. The mapper turned it back into a chain (the synthesized path from `carry` to a snapshot bit gives 195.5 ps of slack with the prefix and 190.6 ps without, ideal clocks), so that change was not kept. Synthesis with a mapping target of 250 ps in place of 350 ps gave the same netlist (18,478 cells and the same area), so the mapper's own delay model already takes the chain as fast enough. The remaining candidates are a full-count flag computed a cycle early, a delay-driven mapping of the top, and a hold repair in the ECO that does not take setup margin.

Not run
-------

The other checks of the sign-off (DRC, LVS, routing and the function checks) were not run on this trial, and the GDS was not written. Flat timing and the own clock check were not run on it.
