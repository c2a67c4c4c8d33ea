Release run 4
=============

Run release-4 is a clean clone with an empty `build/`, started at 13:24 UTC at commit b3bd5c8 and driven by a script that runs the steps of `make -j2 signoff` in turn: `make views-tile`, then `make signoff-tile` beside `make final-top`, then `make signoff-top` and `make -k signoff-checks`. Two things changed on the way, both before the stage they touch:

* While the tile was in its detailed route, the clone was moved to commit 99bde67 at 14:01, to 79aa522 at 14:03 and to 6563f5b at 14:42. These commits change only the top's route settings (resistance-aware global routing and the crossing guides, both now off, runs top-route-10 and top-route-11), the top's ECO script, `signoff/pending` and records. The tile's stages ran on the same inputs throughout, and its stamps did not change.
* The first driver started `make signoff-tile` and `make final-top` as two processes at once, and both rewrote the tile's stage stamps, so `make final-top` stopped at once (`mv: cannot stat 'build/riesa_tile/1_synth.stamp.new'`). It was started again at 15:08, after the tile's make had read its stamps. `make -j2 signoff` runs both in one make and does not meet this.

Tile
----

The tile is the same as release-3's stage by stage: the synthesized and scan netlists are identical, and the tree, the global route and the detailed route report the same figures. It has 40,228 cells at synthesis, 44,906 placed (55.39% of the core, 59.59% with the tree, hold and repair cells) and 12.2% SLVT. The detailed route took 74 minutes at 6 threads, beside top trials, and ended clean (13,586, 1,736, 1,105, 50, 7, 7, 0 markers).

The ECO stage mended the two slew misses of the output buffer by a flavour swap, with no wire changed (commit 160324f):

::

    ECO before: setup WNS 31.6 ps, TNS 0.0 ps (slow), hold WNS 6.6 ps (fast), 2 slew, 0 capacitance violations
    ECO: u_output_buffer.g120 swapped to SLVT for the slew at u_output_buffer.g123/B1
    ECO after: setup WNS 31.6 ps, TNS 0.0 ps (slow), hold WNS 6.6 ps (fast), 0 slew, 0 capacitance violations
    ECO: no cell moved and no wire changed, 1 minutes

The net behind the misses (`_30461_`) runs 83 um from an AO22x1 at x = 28.5 um to an AO222x2 at x = 111.3 um, 82 um of it on M6 and 16 um on M5. The route stage estimated 14.4 fF and 191 ps of slew, and extraction gives 25.5 fF and 334 ps, 1.77 times the capacitance, so the 20% slew margin did not cover it.

``signoff run`` on the tile, from 15:08 to 15:20:

::

    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        30 of 30 items passed, 204 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lane_coded_bits_per_cycle=144 bench_latency_cycles=18 synth_cells=40228 die_area_um2=13106 core_area_um2=12616 cell_area_um2=7469.4 wire_length_um=3.9051e+05 power_mw=52.6 period_ns=0.888 setup_slack_ns=0.031584 hold_slack_ns=0.006599 timed_endpoints=30138 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS riesa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passes, among them drc, lvs, equiv, rtl, gatesim, coverage (100% lines and branches), mutants (96.7%) and power (52.6 mW at TT).

The tile's own checks, run in the same clone (`make -k scan-shift-tile check-vt-tile check-floorplan-tile check-final-tile check-clock-tile check-model-tile ir-tile`):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 chains of 924 and 925 stages
     - pass
   * - SLVT share
     - pass, 12.2% against 28%
   * - floorplan and final placement (utilization 55.39%, bands, pins, layers, chains)
     - pass
   * - IR at 1.25 times the virus power
     - pass, 0.728% VDD and 0.558% VSS against 0.75%
   * - clock at SS
     - fail: insertion 233.3 to 272.4 ps against 250 ps, skew 45.2 ps against 44.4 ps
   * - clock at FF
     - pass: insertion at most 179.0 ps, skew 34.4 ps
   * - views against the tile
     - fail: clock to output min up to 14.35 ps (SS) and 7.15 ps (FF) below the view, max up to 5.54 ps above it, against 5 ps; setup, hold and insertion within 0.01 ps

These are release-3's figures, since the tile is the same.

Top
---

The top was built at 12 threads from 15:08 on the release-4 tile's views, without route guides for the crossings and without resistance-aware global routing (both off at commit 6563f5b). It has 18,805 cells at synthesis and 26,085 placed with the tree, hold and repair cells. Hold repair after the tree inserted 3,094 buffers. Global route and repair had no overflow, and the detailed route ended clean at 16:16 (14,158, 2,776, 2,266, 214, 18, 5, 5, 5, 0 markers).

Of the 492 south-tile output crossings, 226 run the whole height of the north tile on M7 and 266 climb a channel or band (`scripts/crossing_routes.tcl` on 6_route.odb), as in run top-route-9 (231 and 261).

The ECO started from the extracted route database:

::

    ECO before: setup WNS 22.5 ps, TNS 0.0 ps (slow), hold WNS -15.1 ps (fast), 233 slew, 0 capacitance violations
    ECO: 8 cells swapped from SLVT to LVT for hold
    ECO: 9 drivers swapped from LVT to SLVT for slew
    ECO: 127 new, resized or moved cells, 129 routed nets to route again, 124 new nets

The hold miss is inside lane 3's counters (`u_iterations.high[3]_reg` to `high_ones_reg`, captured 74 ps after the launch). The ECO's detailed route met pins without access points in its first two sessions (`g_lane[4].u_lane_output.out_data[16]_reg/SE` after 4 minutes, `g_lane[0].u_statistics.u_failed.held[9]_reg/SI` after 11) and routed clean in the third (939, 259, 254, 32, 1, 1, 0 markers, 35 minutes):

::

    ECO after: setup WNS 22.5 ps, TNS 0.0 ps (slow), hold WNS 9.5 ps (fast), 246 slew, 0 capacitance violations

``signoff run`` on the top, from 17:13 to 17:49:

::

    OPEN  electrical   7 of 13 items passed, 202 s
            fail slew/func/SS: 200 pins over; worst u_register_file.g101/B 0.5319 ns (at most 0.32), g_lane[0].u_lane_output.g64/A 0.5269 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 203 s
            fail pending/*: nothing fails under the pending row riesa_top:slack: remove the row
    FAIL  clocks       15 of 16 items passed, 571 s
            fail port_skew/func/SS/clk: 0.044977 ns (at most 0.0444), g_lane[5].u_lane_output.out_data[97]_reg/CLK at 0.5419, mean 0.4969; 6 of 2152 port registers over
    FAIL  routing      5 of 6 items passed, 711 s
            fail top_layer: 29 nets above M7: g_lane[1].in_data[103] on M8 at 95.312 14.836 um, ...
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 4.0428e+05, recorded as 4.3225e+05 (within 8.64e+03)
    SIGNOFF FAIL riesa_top (not signed off): 25 passed; failed: routing, slack, clocks, record; open: electrical

The run read `signoff/pending` as it stood when it started, with the row for release-2's hold miss, which the ECO had mended four minutes before (the row was removed at commit 69aea12). With that row gone, the new rows for `clocks` and `routing` and the release-4 figures in `runs/signoff.csv` (commit 6909098), the five checks were run again on the same database (`signoff run --only slack,clocks,routing,record,electrical --out build/signoff/riesa_top_rerun`):

::

    OPEN  electrical   7 of 13 items passed, 132 s
    PASS  slack        30 of 30 items passed, 132 s
    OPEN  routing      5 of 6 items passed, 325 s
    OPEN  clocks       15 of 16 items passed, 437 s
    PASS  record       5 of 5 items passed, 0 s

Every other check passes at the top: lock, size, design, equiv, structure, rtl, crossings, parasitics, corners, placement, grid, bench, gatesim, macros, power (445.6 mW), coverage (100% lines, 97.9% branches), constrained, exceptions, sdc, ir (1.570%), lvs, mutants, drc, levels and goals.

The slew misses at SS are 113 receivers of tile crossings in the lane output units (`/A` pins), 75 scan enable pins (70 in the statistics counters, 5 in the output registers), 6 in the register file's read chain and 6 others. The 29 nets on M8 are lane 1's crossing inputs, which the detailed router took up onto the M8 mesh by the south band. Run top-route-9 had 10 um on M8, which no `routing` check read.

Own checks of the top
---------------------

``make -k signoff-checks`` in the same clone, started at 17:33 beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 72 top chains with the tiles' chains, 989 cycles
     - pass, 0 misses
   * - SLVT share
     - pass, 9.8% of the top's own cells, 12.1% flat
   * - channels
     - pass, 9.94 um in a row, 12.00 um between rows
   * - IR at 1.25 times the virus power, with the tiles' own drop
     - pass, 2.723% VDD and 2.650% VSS against 3% (top alone 1.996% and 2.092% against 2.25%)
   * - clock at SS
     - fail: tile pins 265.7 to 308.3 ps, latest tile register at 556.6 ps against 530 ps, lane registers up to 87.1 ps from their tile's registers against 44.4 ps
   * - clock at FF
     - fail: skew 64.6 ps, lane registers up to 80.6 ps from their tile's registers
   * - flat timing, func at SS
     - pass, setup +22.52 ps, hold +10.12 ps
   * - flat timing, func at FF
     - fail: hold -11.12 ps on the crossings (TNS -905 ps), from the lane input registers into the tiles' input registers (`g_lane[2].u_lane_input.out_data[54]_reg` to `g_lane[2].u_tile/u_input_register.data_q[54]_reg`); inside the tiles +5.48 ps
   * - flat timing, shift at SS
     - pass, setup +290.14 ps, hold +10.12 ps

The flat hold miss at FF does not show at the top's sign-off, which times the tiles by their views: the lane input registers are clocked up to 80 ps before their tile's registers at FF, and the views' earliest clock to output lies up to 7.15 ps above the tile's own figure. Flat timing in shift at FF, the four-state reset run and the bad-input cases had not finished when this record was written.

Time
----

The run took 4 h 25 min from its start to the end of the top's sign-off (tile views 1 h 43 min, tile sign-off 12 min beside the top, top to GDS 2 h 4 min, top sign-off 36 min), and about 4 h 50 min with the own checks.
