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
