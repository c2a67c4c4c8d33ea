# Riesa-LDPC

Riesa-LDPC is the hard-decision inner LDPC decoder of an 800G optical module DSP. Eight identical tiles (`riesa_tile`) each decode one lane of a quasi-cyclic (576, 482) code by flooding Gallager-B with one bit per edge, one full iteration per cycle, in two iteration engines. The top level (`riesa_top`) holds the lane pipeline registers, per-lane statistics counters and a register port on its own clock. The target is ASAP7 at 1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C, and no macros.

![Top after detailed route, M2 to M5](runs/release_8_top_layout.png)

The picture is the top of run release-8 (`flow/draw_top.py --outline` on its GDS), drawn below the M6 to M9 power straps: the eight tiles in two rows of four (inside them only the top's via arrays down to the tiles' M6 straps are drawn), the south band with the lane input registers, the north band with the lane output registers and the odd lanes' statistics, the row gap with the even lanes' statistics and the clock trunk, the channels, and the west band with the register port, reset control and scan pins. The tile crossings run on M7 and are not drawn.

## Status

The design is **not signed off**. Run release-8, one `make -j2 signoff` from a clean clone at commit 9dfe7b8 (runs/release_8.rst), gives **SIGNOFF PASS** at both levels, but some of the project's own checks still miss.

At `riesa_tile` the sign-off passes outright (28 checks). At `riesa_top` every check passes but `record`, whose only miss is the setup slack, +54.9 ps against the +32.0 ps that `runs/signoff.csv` held from the trial run top-route-18. Run again on the same database with `--record`, which writes the run's figures to `runs/signoff.csv`, the top gives **SIGNOFF PASS** with 29 checks passed, and the csv's rows of both levels now hold release-8's figures.

The own checks that pass on release-8: scan shift through every chain of both levels, SLVT share, placed utilization, channels and bands, the four-state reset run, flat timing in both modes at SS and FF (func setup +27.2 ps at SS, hold +21.5 ps at SS and +4.2 ps at FF, shift hold +3.8 ps at SS), and the failing case of every own check. The misses, each in `signoff/pending` with its cause:

- Top clock (3 items at SS): the skew over the top's registers is 62.9 ps against 44.4 ps, and the output registers of lanes 0 and 1 lie 46.5 and 45.7 ps from the tile registers behind their `out_*` pins. The insertion (516.3 ps against 530 ps), every gate group and every figure at FF pass. The kit's pin capacitance ranges put each early arrival 21 to 23 ps ahead of its late one at the top's registers, which leaves about 22 ps for the spread of late arrivals over all of them (run top-cts-4).
- Tile clock insertion: 238.4 to 267.1 ps at SS against the plan's 250 ps.
- Tile views: one clock to output per pin, up to 15.87 ps from the tile's own figure against 5 ps.
- IR at the traffic envelope (below).

IR is judged on the envelope of the traffics' gate-level power, every instance at the most that it draws in any traffic, since no single traffic keeps both the message registers and the check trees at their most (review row C19). On release-8's netlists the top with its tiles reads 3.034% (VDD) and 3.146% (VSS) at 1.25 times the envelope against 3%, the tile 0.394% and 0.380% (maps `runs/release_8_envelope_*.png`). About 70% of the top's own drop lies in the M8 and M9 mesh between the bumps (run tile-grid-1). On the sign-off's power the own maps pass at both levels (2.311% and 2.444% with the tiles), and the sign-off's `ir` check passes at both levels.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, core | 1.125 GHz at SS with OCV | tile setup +24.0 ps, top +54.9 ps, flat +27.2 ps | release-8 |
| Hold | met at SS and FF | tile +6.8 ps at FF, top +4.2 ps at FF; flat +4.2 ps at FF and +21.5 ps at SS in func, +3.8 ps at SS and +4.2 ps at FF in shift | release-8 |
| Throughput | 144 coded bits per cycle per tile | 144 (`FIGURE lane_coded_bits_per_cycle`) | bench `test=workload` |
| Latency | at most 19 cycles | 18 cycles for every frame | every bench run |
| Tile cells | about 27,000 | 45,087 placed (40,228 at synthesis) | release-8 |
| Top cells | about 12,000 | 26,246 with tree, hold and repair cells (18,805 at synthesis) | release-8 |
| Tile utilization | 54% | 55.39% placed (59.72% final density after tree, hold and repair cells) | release-8 |
| Tile outline | at most 13,160 um2 | 114.48 um square, 13,106 um2 | release-8 |
| Top outline | at most 136,200 um2 | 501.77 x 266.76 um, 133,852 um2 | release-8 |
| SLVT share | at most 28% of cells | 12.3% in the tile, 9.7% in the top's own cells, 12.1% flat | release-8 |
| Top channels | at most 12 um | 9.94 um in a row, 12.00 um between rows, bands at most 11.88 um | release-8 |
| Static IR drop, tile | 0.6% at virus power (0.75% at 1.25 times) | sign-off 0.274% at the workload power; own maps at 1.25 times 0.306% VDD and 0.343% VSS on the sign-off's power and 0.394% VDD and 0.380% VSS at the traffic envelope; 0.938% VDD (miss) at the envelope with the old grid (tile-grid-1) | release-8, tile-grid-1 |
| Static IR drop, top | 1.8% at virus power; 3% per rail with the tiles at 1.25 times | sign-off 1.577%; own maps at 1.25 times the sign-off's power, with the tiles, 2.311% VDD and 2.444% VSS; at the traffic envelope, the top alone **2.640% VDD and 2.767% VSS** (miss) and with the tiles **3.034% VDD and 3.146% VSS** (miss); 3.566% and 3.466% with the old tile grid (tile-grid-1) | release-8, tile-grid-1 |
| Virus power | 15 to 20 mW per tile (estimate) | sign-off 52.86 mW per tile and 446.1 mW for the die at TT; gate level 61.45 mW per tile, 519.1 mW for the die (traffic-4); envelope 69.88 mW per tile, 584.3 mW for the die | release-8, traffic-4 |
| Routing | no violation | tile 0, top 0 with every crossing over its tile on M7 | release-8 |
| DRC and LVS | no class beyond a stock block's | both levels pass | release-8 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.9% | release-8 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS with `--record` (without it, `record` alone fails on the improved setup slack) | release-8 |

The tops of release-4 to release-8 and of runs top-route-17 and top-route-18 share a floorplan.

## Open items

- Release 1.0: release-8 gives SIGNOFF PASS at both levels, but `signoff run --release` was not run and no release is marked, since own checks miss. The guided route peaks at about 36 GB in its last pass, so `make signoff` needs the machine nearly alone during the top's detailed route.
- The top's clock (own check, release-8): the skew over the top's registers is 62.9 ps against 44.4 ps, and the output registers of lanes 0 and 1 lie 46.5 and 45.7 ps from their tile registers against 44.4 ps. Delaying early leaves in front of their leaf buffers (commit 9dfe7b8) took the latest register from 532.1 ps (run top-route-18) to 516.3 ps and the clock slew at TT from 49.8 to 35.8 ps. The kit's pin capacitance ranges put every early arrival about 4.5% ahead of its late one, 21 to 23 ps at the top's registers, which the skew over all the top's registers counts in full.
- Flat hold margins: release-8 passes flat timing, with +3.8 ps in shift at SS (scan enable into the west band's reset registers, +1.21 ps in top-route-18) and +4.2 ps at FF. In top-route-17 two such paths missed, by 2.58 ps and by 6.14 ps at tile 0's scan input (+5.0 ps with the tile's views, whose gap is the next item). The ECO pads hold only to 0 ps on the views.
- The tile's clock: 238.4 to 267.1 ps of insertion at SS against the plan's own bound of 250 ps (release-7). The tile's views give one clock to output per pin, up to 15.87 ps from the tile's own figure (`make check-model-tile`), which the top's hold repair covers with an early derate on the tiles.
- IR at the traffic envelope: the top with its tiles misses 3% by 0.034% (VDD) and 0.146% (VSS) on release-8's netlists, and the top alone misses its 2.25% share (2.640% and 2.767%). The top's own part lies mostly in the M8 and M9 mesh, already at its widest straps, and the analyzer draws each tile's current at the middle of its M6 pins, which lengthens the path through the mesh.
- ECO routes: a detailed route of a routed database in a fresh session reworks the whole block. The tile's ECO in release-7 sized two drivers and its route then took five passes over the whole tile. At the top it can meet pins without access points (DRT-1231) on nets that the ECO did not touch, and the next session then routes again.
- Mutant survivors at the top: `rtl/statistic_counter.sv:39` (bit 16 of a corrected-bits counter's upper carry stuck at 0) needs a count past 2^32 corrected bits, and `rtl/statistic_counter.sv:51` (bit 7 of a failed-frames counter's upper part stuck at 0) a count past 2^23, about 8 million frames. A test that preloads the counters was written and caught the second, but the sign-off refuses a bench that reaches inside the design, and the preload cannot build on the netlists of the gate-level runs, so it was not added. The bars allow for long counters (48 of 50 caught).
- Mutant survivor in the tile: `rtl/syndrome_unit.sv:87` with `load` stuck at 1 keeps engine 1's message registers clocked after the engine stops (releases 7 and 8). While an engine is stopped its decision and syndrome registers are gated off, and a load sets every message from the channel bits alone, so by reading of the RTL no output can differ and the mutant changes only power. The sign-off's mutant run neither kills it nor proves it equivalent.
- The four-state run reads the RTL through a copy in which the shift-table lookups call the package's function, because Icarus 13 misreads array parameters.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | plan (specification, floorplan, clocking, budgets), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `riesa_code_pkg.sv` is generated by `model/shift_search.py` |
| `tb/` | self-checking top-level testbench, the tile testbench and the four-state reset run |
| `model/` | shift search, reference model and the generator of the frame records |
| `tests/` | model tests (pytest) and, in `tests/cases/`, the generated frame records and deliberately bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules of both levels |
| `scripts/` | the project's own checks, IR maps, flat timing and their make rules |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs, run records, pictures, the sign-off figures |

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Build and test

```
make -j8 ci             # the test command that CI runs (.ci/run)
make views              # both levels to GDS and the hand-off set in build/views
make -j2 signoff        # both levels, the whole signoff run at each, the own checks
```

`make ci` runs the model tests and the shift-search check, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top's mutants as a run of their own, started first), the tile flow through global placement (which fails on an unconstrained endpoint, an unmatched constraint, an illegal placement or an unconnected supply), the floorplan and scan check with its deliberately bad input, and `signoff run --early` on both levels. `.ci/run` in a clean clone with an empty HOME passed in 608 s at commit e357a63 on an otherwise idle machine, and in 629 s at commit 50ad6de beside a tile route of 6 threads.

`make signoff` took 5 h 54 min in run release-8 (at 9dfe7b8, with nothing else running during the top's detailed route) and 6 h 37 min in run release-7 (with guided trial routes beside it). It rebuilds both levels from a clean checkout to GDS, the ECO stages included, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the own checks: scan shift through every chain, SLVT share, placed utilization and channels, clock skew and insertion, the tile views against the tile, the Icarus four-state reset run, the IR maps of both rails at both levels on the sign-off's power and on the envelope of four traffics' gate-level power, and flat timing, each also on its deliberately bad input. `make traffic-power traffic-ir` compares the virus with other traffic by instance power and IR. Stages are redone when the content of their inputs changes. `THREADS` (default 4) pins the thread count of placement and global route; the later tile stages (6 threads) and the top (12, and 8 for its two detailed routes) pin their own counts in their make rules. `build/` may be a link to a cache folder.
