Release run 7
=============

Release-7 is `make signoff` from a clean clone at commit d8af103, which puts the tile's M5 straps at 2.7 um (run tile-grid-1). It ran as the tile to its views, then (from commit 20a49d0, documents, the own IR probes and the envelope IR in `make signoff`) one `make -j2 signoff` for the rest. No tile stage's inputs changed between the two commits. The tile ran at 6 threads and the top at 12.

The tile
--------

The tile is new from its grid on. Its route took 7 passes to 0 markers, as release-6's did, with more markers on M3 in the early passes (pass 2: 1,995 against 1,105). At global route M5 was 25.9% used (21.4% in release-6) and M3 53.8% (52.6%). Its ECO began at setup +23.8 ps (SS) and hold +5.2 ps (FF) with 4 slew misses, swapped one clock leaf to LVT for hold and sized two drivers, and its detailed route reworked the block to 0 markers in five passes (938, 908, 904, 21, 0). Its `signoff run` gives::

    SIGNOFF PASS riesa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release-6
     - Release-7
   * - setup WNS at SS
     - +31.6 ps
     - +24.0 ps
   * - hold WNS at FF
     - +6.6 ps
     - +6.8 ps
   * - cell area
     - 7,469.4 um2
     - 7,485.6 um2
   * - wire
     - 390,512 um
     - 393,261 um
   * - power at the workload (TT)
     - 52.60 mW
     - 52.86 mW
   * - IR drop at the workload power
     - 0.58%
     - 0.274%

The tile's own checks ran from a second clone at commit 20a49d0 on a copy of the release's tile, beside the top's flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 chains
     - pass, 925 stages each
   * - SLVT share
     - pass, 12.3% (5,524 of 45,087 cells)
   * - floorplan, final density
     - pass (55.39% placed, target 54% +/- 2)
   * - four-state run, and the failing cases of every own check
     - pass
   * - IR at 1.25 times the sign-off's power
     - pass, 0.306% VDD and 0.343% VSS against 0.75% (release-6: 0.728% and 0.558%)
   * - clock (`check-clock-tile`)
     - miss: insertion 238.4 to 267.1 ps at SS (mean 252.5 ps) against 250 ps; skew 36.6 ps at SS and 27.2 ps at FF now pass (release-6: 45.2 ps)
   * - views against the tile's own timing (`check-model-tile`)
     - miss: the views' single clock to output lies up to 15.87 ps above the tile's early figure at SS (`scan_out[7]`) and up to 5.45 ps below its late one (`out_data[119]`), against 5 ps; setup, hold and insertion agree within 0.01 ps

The first run of the tile's IR check read the sign-off's power table while the sign-off was still writing it and stopped on a short line. It passed when run again on the finished table.

The top
-------

The top's floorplan is release-6's, with the new tile. At the tree stage the tile pins arrived at 274.4 to 277.1 ps at SS and the top's registers at 492.7 to 528.3 ps, and hold repair inserted 4,223 buffers (top-route-14: 4,085). The route stage had no overflow and read setup +25.4 ps at SS and hold +8.8 ps at FF on global-route parasitics. Its detailed route reached 0 markers in eight passes and 54 minutes, with no wire on M8::

    passes 0 to 7: 13,889, 2,734, 2,056, 144, 5, 2, 2, 0
    Total wire length on LAYER M8 = 0 um.

The ECO began at setup +37.0 ps (SS) and hold +6.4 ps (FF) on extracted wires with 159 slew misses. It swapped four drivers of the register file's read chain to SLVT and sized seven drivers of near misses, and 155 slew misses were left for its repair::

    ECO before: setup WNS 37.0 ps, TNS 0.0 ps (slow), hold WNS 6.4 ps (fast), 159 slew, 0 capacitance violations
    ECO: 4 drivers swapped from LVT to SLVT for slew
    ECO: 69 new, resized or moved cells, 0 routed nets to route again, 138 new nets

Its ECO route, which reworks the whole top in a fresh session, reached 0 markers in five passes (355, 204, 181, 2, 0) without a pin-access stop, and the finish stage wrote the final database and GDS. The top's `signoff run`, with the tile's run of the same release beside it, gives::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 155 pins over; worst g_lane[4].u_lane_output.g71/A 0.6348 ns (at most 0.32), ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 84.359 ps (at most 60), g_lane[4].u_statistics.iterations[3]_reg/CLK; 10 of 5485 pins over
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL riesa_top (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Top-route-14
     - Release-7
   * - setup WNS at SS
     - +34.0 ps
     - +38.7 ps
   * - hold WNS at FF
     - +9.5 ps
     - +10.0 ps
   * - placed cells
     - 27,605
     - 27,824
   * - wire
     - 414,771 um
     - 414,953 um
   * - power at the workload (TT), die
     - 25.5 mW (top only, no tile run)
     - 448.4 mW
   * - IR drop at the workload power
     - n/a (top only)
     - 1.577%
   * - slew misses at SS
     - 139
     - 155

Every one of the 155 slew misses is a lane output receiver of a tile crossing, as in top-route-14. `routing`, DRC, LVS, IR, slack, `levels` and `record` pass, so the top is two checks from sign-off. The clock slew miss is new: the 10 pins are the loads of one leaf of the row gap's tap `gap_3_2` (`clknet_3_7__leaf_clk_tap_gap_3_2_0_net`, a BUFx12 driving statistics registers of lane 4), at 84.4 ps at TT against 60 ps. Top-route-14's tree, on the same floorplan with the old tile, passed. The leaf's wire was not traced.

The top's own checks, run by `make signoff` after the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, the top's 72 chains and the tile's 8
     - pass
   * - SLVT share
     - pass, 9.2% of the top's own cells, 12.0% flat
   * - channels and bands
     - pass, row channels 9.94 um, row gap 12.00 um, bands at most 11.88 um
   * - flat timing, func and shift at SS and FF
     - pass: func setup +27.2 ps at SS, hold +21.5 ps at SS and +3.4 ps at FF (a crossing), shift hold +21.5 ps at SS
   * - clock (`check-clock-top`)
     - miss, 22 items: every lane's output registers lie 47.7 to 54.9 ps at SS from the tile registers behind its `out_*` pins against 44.4 ps (up to 49.8 ps at FF); the skew over the top's registers is 77.5 ps at SS; the eight lane input clock gate groups span 30.3 to 35.1 ps at SS against 25 ps. The tile pins arrive at 252.6 to 257.1 ps at SS, the latest tile register at 500.9 ps against 530 ps, and every lane's input registers pass (31.9 to 37.2 ps at SS).
   * - the failing cases of every own check
     - pass

The own IR maps at 1.25 times the sign-off's power pass at both levels: the tile 0.306% (VDD) and 0.343% (VSS) against 0.75%, the top alone 2.005% and 2.102% against 2.25%, and the top with its tiles 2.311% and 2.445% against 3% (release-4, with the old tile grid: 2.723% and 2.650%)::

    riesa_top VDD with the blocks' own drop: worst 16.178 mV (2.311%) at (335.07, 252.57) um, g_lane[5].u_tile.FILLER_414_1336, against 3.0%
    riesa_top VSS with the blocks' own drop: worst 17.113 mV (2.445%) at (305.15, 179.40) um, g_lane[5].u_tile.clkbuf_2_0_0_clk_regs, against 3.0%

At the envelope of the four traffics' gate-level power on release-7's netlists (69.88 mW per tile, 586.8 mW for the die, `make traffic-envelope-ir`), the tile reads 0.394% (VDD) and 0.380% (VSS) against its 0.75% share, and the top misses, by 0.034% and 0.147% with its tiles, as run tile-grid-1 estimated::

    riesa_top VDD: worst drop 18.483 mV (2.640%) at 1.25 times the workload power, at (319.03, 197.47) um, g_lane[5].u_tile
    riesa_top VDD with the blocks' own drop: worst 21.240 mV (3.034%) at (335.07, 252.57) um, g_lane[5].u_tile.FILLER_414_1336, against 3.0%
    riesa_top VSS: worst drop 19.371 mV (2.767%) at 1.25 times the workload power, at (319.03, 197.08) um, g_lane[5].u_tile
    riesa_top VSS with the blocks' own drop: worst 22.028 mV (3.147%) at (305.15, 179.40) um, g_lane[5].u_tile.clkbuf_2_0_0_clk_regs, against 3.0%

The failing case of the traffic power run (a scope that names no tile) was refused as it must be.

`make signoff` ran from 07:47 to 14:24, 6 h 37 min, with the tile's ECO route reworking the whole tile (about 1 h) and guided trial routes beside it.

Not run at this record
----------------------

* `signoff run --release` at either level, since the top is not signed off.
