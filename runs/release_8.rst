Release run 8
=============

Release-8 is one `make -j2 signoff` from a clean clone at commit 9dfe7b8, which carries the crossing guides, the clock wire figures from extraction, the leaf buffer move, the early leaves delayed in front of their leaf buffers (run top-cts-4) and the gate groups of the own clock check judged after their shared path. The tile ran at 6 threads and the top at 12, with 8 for its detailed route. The machine ran nothing else during the top's detailed route.

The tile
--------

No input of the tile's stages changed since release-7, and the tile came out the same, figure for figure. Its route reached 0 markers in seven passes (15,184, 2,546, 1,995, 74, 8, 8, 0), its ECO swapped one clock leaf to LVT for hold and sized two drivers for slew, and its ECO route reworked the block to 0 markers in five passes (938, 908, 904, 21, 0). Its `signoff run` gives::

    SIGNOFF PASS riesa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run again with `--record`, it gives SIGNOFF PASS with 27 checks and `record` not applicable, and writes the tile's rows of `runs/signoff.csv`, which until then held release-6's figures. Setup is +24.0 ps at SS, hold +6.8 ps at FF, the cell area 7,485.6 um2, the wire 393,261 um, the power at the workload 52.86 mW and the sign-off's IR drop 0.274%. The tile's own checks give release-7's results: scan shift, SLVT share, floorplan and four-state pass, and two miss, the clock insertion (238.4 to 267.1 ps at SS against 250 ps) and the views' clock to output (15.87 ps above the tile's early figure at SS at `scan_out[7]` and 5.45 ps below its late one at `out_data[119]`, against 5 ps). The mutant run names one survivor in the tile, `rtl/syndrome_unit.sv:87`, which by reading of the RTL changes only power (README, open items).

The top
-------

The top's floorplan and placement are release-7's. At the tree stage the tile pins arrived at 242.3 to 244.2 ps at SS on estimated wires, the top's registers at 460.8 to 488.6 ps (run top-cts-4 gives the same figures), and hold repair inserted 2,964 buffers. The route stage had no global route overflow, inserted 59 hold buffers, and its detailed route reached 0 markers in eight passes and 75 minutes, with its memory at 36.1 GB in the last::

    Global route overflow: 0 (6_route_overflow_repair.rpt)
    passes 0 to 7: 42,557, 4,974, 2,099, 157, 27, 1, 1, 0
    Detailed route violations: 0

The ECO found two slew misses and mended them by swapping two drivers, without moving a cell or changing a wire::

    ECO before: setup WNS 54.9 ps, TNS 0.0 ps (slow), hold WNS 4.2 ps (fast), 2 slew, 0 capacitance violations
    ECO: 2 drivers swapped from LVT to SLVT for slew
    ECO: no cell moved and no wire changed, 0 minutes

The top's `signoff run` passes every check but `record`, whose only miss is the setup slack, 72% above the figure that `runs/signoff.csv` held from run top-route-18::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.054872, recorded as 0.031954 (within 0.0178)

Run again on the same database with `--record` (its own output folder), it gives SIGNOFF PASS, and the csv's top rows now hold this run's figures::

    SIGNOFF PASS riesa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Top-route-18
     - Release-8
   * - setup WNS at SS
     - +32.0 ps
     - +54.9 ps
   * - hold WNS at FF
     - +5.8 ps
     - +4.2 ps
   * - worst slew at SS
     - 316.9 ps
     - 316.5 ps
   * - clock slew at TT
     - 49.8 ps
     - 35.8 ps
   * - port registers against the mean, `clk` at SS
     - 13.8 ps
     - 15.8 ps
   * - placed cells
     - 26,316
     - 26,246
   * - cell area
     - 3,994.8 um2
     - 3,987.5 um2
   * - wire
     - 367,960 um
     - 367,830 um
   * - power at the workload (TT), die
     - 446.1 mW
     - 446.1 mW
   * - IR drop at the workload power
     - 1.577%
     - 1.577%

The own checks on the release's databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, the top's 72 chains and the tile's 8
     - pass
   * - SLVT share
     - pass, 12.3% in the tile, 9.7% of the top's own cells, 12.1% flat
   * - floorplan, channels and bands
     - pass, tile placed at 55.39%, row channels 9.94 um, row gap 12.00 um
   * - four-state reset run
     - pass
   * - flat timing, func and shift at SS and FF
     - pass: func setup +27.20 ps at SS, hold +21.51 ps at SS and +4.23 ps at FF, shift hold +3.75 ps at SS and +4.23 ps at FF
   * - top clock (`check-clock-top`)
     - miss, 3 items at SS: the skew over the top's registers is 62.9 ps against 44.4 ps (lane input registers from 453.4 ps early, a lane 0 statistics register at 516.3 ps late), and the output registers of lanes 0 and 1 lie 46.5 and 45.7 ps from the tile registers behind their `out_*` pins. The insertion is 516.3 ps against 530 ps, the tile pins arrive at 254.1 to 260.2 ps, the gate groups span at most 9.8 ps, and every figure at FF passes.
   * - tile clock and tile views
     - miss, as release-7 (see above)
   * - the failing case of every own check
     - pass

The own IR maps at 1.25 times the sign-off's power pass at both levels: the tile 0.306% (VDD) and 0.343% (VSS) against 0.75%, the top with its tiles 2.311% and 2.444% against 3%. At 1.25 times the envelope of the four traffics' gate-level power (69.88 mW a tile, 25.28 mW for the top's own cells) the tile passes with 0.394% and 0.380%, and the top misses as in release-7, the only failing target of the make run besides the own clock and model checks::

    riesa_top VDD with the blocks' own drop: worst 21.238 mV (3.034%) at (335.07, 252.57) um, g_lane[5].u_tile.FILLER_414_1336, against 3.0%
    riesa_top VSS with the blocks' own drop: worst 22.025 mV (3.146%) at (305.15, 179.40) um, g_lane[5].u_tile.clkbuf_2_0_0_clk_regs, against 3.0%

The maps are `release_8_envelope_tile_VDD.png`, `release_8_envelope_tile_VSS.png`, `release_8_envelope_top_VDD_tiles.png` and `release_8_envelope_top_VSS_tiles.png`.

`make signoff` ran from 20:31 to 02:25, 5 h 54 min, and ended with status 2 on the expected misses (the top's `record`, the own clock and model checks and the envelope IR), every other target having run.

Against top-route-18, delaying the early leaves in front of their leaf buffers took the latest register from 532.1 to 516.3 ps, the skew over the top's registers from 73.7 to 62.9 ps and the clock slew at TT from 49.8 to 35.8 ps. The lane output registers of the west column moved the other way, by about 2 ps over the bar.

Not run at this record
----------------------

* `signoff run --release` at either level, since own checks miss.
