# Riesa-LDPC

Riesa-LDPC is the hard-decision inner LDPC decoder of an 800G optical module DSP. Eight identical tiles (`riesa_tile`) each decode one lane of a quasi-cyclic (576, 482) code by flooding Gallager-B with one bit per edge, one full iteration per cycle, in two iteration engines. The top level (`riesa_top`) holds the lane pipeline registers, per-lane statistics counters and a register port on its own clock. The target is ASAP7 at 1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C, and no macros.

![Top after detailed route, M2 to M5](runs/release_7_top_layout.png)

The picture is the top of run release-7 (`flow/draw_top.py --outline` on its GDS), drawn below the M6 to M9 power straps: the eight tiles in two rows of four (inside them only the top's via arrays down to the tiles' M6 straps are drawn), the south band with the lane input registers, the north band with the lane output registers and the odd lanes' statistics, the row gap with the even lanes' statistics and the clock trunk, the channels, and the west band with the register port, reset control and scan pins.

## Status

The design is **not signed off**: `riesa_tile` is, `riesa_top` is not, and no release has been made.

Run release-7 (a clean clone at commit d8af103, moved to 20a49d0 before its second phase; see runs/release_7.rst) rebuilt the tile with its M5 straps at 2.7 um, half the kit's pitch, and its `signoff run` gives **SIGNOFF PASS** at `riesa_tile`. The denser straps take the tile's worst drop at the lane output drivers from 0.728% to 0.306% (VDD, at 1.25 times the sign-off's power). The tile's own checks pass but the clock insertion at SS (267.1 ps against the plan's 250 ps; the skew now passes) and the views' clock to output (15.87 ps against 5 ps).

Release-7's top, on release-6's floorplan with the new tile, routed to 0 markers in eight passes with no wire on M8, and its ECO route ended clean. Its `signoff run` gives SIGNOFF FAIL at `riesa_top` with 28 checks passed (`routing`, DRC, LVS, IR, slack, `levels` and `record` among them), `electrical` open on 155 lane output receivers of tile crossings (worst 634.8 ps against 320 ps), and `clocks` failed on one leaf of the row gap whose 10 registers see 84.4 ps of clock slew at TT against 60 ps. Its own checks pass but the clock check: scan shift through all 80 chains, SLVT share, channels and flat timing in both modes at SS and FF pass, and the lane output registers lie up to 54.9 ps from their tile registers against 44.4 ps.

The crossing receivers miss because the global router sends about 291 of the 492 south-tile outputs up a channel instead of over the north tile (139 misses in run top-route-14, worst 670.2 ps, every one on a channel route). Route guides over the tiles stall in the detailed route. In run top-route-15 the last markers were crossings on the M7 track beside a supply strap, which the kit's spacing table forbids for a wire next to a strap, and the router's jogs onto the tiles' M6 to escape it. Guided routes now block those tracks before pin access, and in run top-route-16 the guided route fell to one marker (an M3 spacing in the north band, after seven passes, a limit of that run) with every crossing over its tile on M7. Every one of top-route-14's slew misses was a channel route. The guides stay off by default until a guided top has been through its ECO and sign-off.

IR is judged on the envelope of the traffics' gate-level power, every instance at the most that it draws in any traffic, since no single traffic keeps both the message registers and the check trees at their most (review row C19). On release-7's netlists the top with its tiles reads 3.034% (VDD) and 3.147% (VSS) at 1.25 times the envelope against 3% (3.566% and 3.466% on release-5's, with the old tile grid), the tile 0.394% and 0.380%. About 70% of the top's own drop lies in the M8 and M9 mesh between the bumps (run tile-grid-1). On the sign-off's power the own maps pass at both levels (2.311% and 2.445% with the tiles). Every miss stands in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, core | 1.125 GHz at SS with OCV | tile setup +24.0 ps, top +38.7 ps, flat +27.2 ps | release-7 |
| Hold | met at SS and FF | tile +6.8 ps, top +10.0 ps at FF; flat +3.4 ps at FF and +21.5 ps at SS in func | release-7 |
| Throughput | 144 coded bits per cycle per tile | 144 (`FIGURE lane_coded_bits_per_cycle`) | bench `test=workload` |
| Latency | at most 19 cycles | 18 cycles for every frame | every bench run |
| Tile cells | about 27,000 | 45,087 placed (40,228 at synthesis) | release-7 |
| Top cells | about 12,000 | 27,824 with tree, hold and repair cells (18,805 at synthesis) | release-7 |
| Tile utilization | 54% | 55.39% placed (59.72% final density after tree, hold and repair cells) | release-7 |
| Tile outline | at most 13,160 um2 | 114.48 um square, 13,106 um2 | release-7 |
| Top outline | at most 136,200 um2 | 501.77 x 266.76 um, 133,852 um2 | release-7 |
| SLVT share | at most 28% of cells | 12.3% in the tile, 9.2% in the top's own cells, 12.0% flat | release-7 |
| Top channels | at most 12 um | 9.94 um in a row, 12.00 um between rows, bands at most 11.88 um | release-7 |
| Static IR drop, tile | 0.6% at virus power (0.75% at 1.25 times) | sign-off 0.274% at the workload power; own maps at 1.25 times 0.306% VDD and 0.343% VSS on the sign-off's power and 0.394% VDD and 0.380% VSS at the traffic envelope (release-7); 0.938% VDD (miss) at the envelope with the old grid | release-7, tile-grid-1 |
| Static IR drop, top | 1.8% at virus power; 3% per rail with the tiles at 1.25 times | sign-off 1.577%; own map on the sign-off's power 2.005% VDD and 2.102% VSS alone, with the tiles 2.311% and 2.445% at 1.25 times (release-7); at the traffic envelope, the top alone **2.640% VDD and 2.767% VSS** (miss) and with the tiles **3.034% VDD and 3.147% VSS** (miss) (release-7); 3.566% and 3.466% with the old tile grid | release-7, tile-grid-1 |
| Virus power | 15 to 20 mW per tile (estimate) | sign-off 52.86 mW per tile and 448.4 mW for the die at TT (release-7); gate level 61.45 mW per tile, 519.1 mW for the die (traffic-4); envelope 69.88 mW per tile, 586.8 mW for the die (release-7) | release-7, traffic-4 |
| Routing | no violation | tile 0, top 0 with no wire on M8 (release-7) | release-7 |
| DRC and LVS | no class beyond a stock block's | both levels pass | release-7 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.9% | release-7 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL, `clocks` failed (one leaf's slew) and `electrical` open (crossing receivers) | release-7 |

The tops of release-4 to release-7 share a floorplan.

## Open items

- Lane output crossings (`electrical` at the top): 139 crossing receivers miss the slew limit (worst 670.2 ps against 320 ps in top-route-14), because the global router counts M7 over a tile at 7.0 of its 8.9 tracks a gcell before any net (its rule for a layer above a blockage, and the straps) and sends 291 of the 492 south-tile outputs up a channel on M3 (run top-gr-1). Route guides over the tiles (flow/crossing_guides.tcl) take the crossings onto M7, but the detailed route stalls with them, at 208 markers in pass 4 of run top-route-15 on release-6's floorplan. Its marker report shows crossings on the M7 track beside a strap (the strap's width wants 0.072 um of space, that track leaves 0.032 um) and jogs onto the tiles' M6 around them. Guided routes now block those tracks before pin access (commit 8b7f764), and run top-route-16 then fell to one marker in seven passes with all 1,076 crossings over their tiles on M7 (130.9 um on average for the south-tile outputs against 206.4 um for those that climbed a channel). The guides stay off by default until a guided top has been through its ECO and sign-off.
- The top's clock slew (`clocks` at the top): in release-7 one leaf of the row gap's tap `gap_3_2`, a BUFx12 into 10 statistics registers of lane 4, gives them 84.4 ps of clock slew at TT against 60 ps. Top-route-14's tree on the same floorplan passed. The leaf's wire has not been traced.
- The top's clock (own check): on release-7's routed top the tile pins arrive within 4.5 ps of each other at SS, the latest tile register at 500.9 ps against 530 ps, and every lane's input registers lie within 31.9 to 37.2 ps of the tile registers that they meet. The lane output registers lie 47.7 to 54.9 ps at SS from theirs, against 44.4 ps. In top-route-14 the lane output registers of all lanes spanned 36.0 ps at the tree stage (492.5 to 528.5 ps at SS, against a target of 501.6 ps), and once routed each lane spans 27 to 57 ps and the group lies about 30 ps earlier against its tile pins, so shifting the north band's taps alone would not bring every lane inside. The skew over all top registers (77.5 ps at SS) and the lane input clock gate groups (30.3 to 35.1 ps against 25 ps) also miss. The tree leaves 4,223 hold buffers, most of them padding the lane and scan inputs.
- The tile's clock: 238.4 to 267.1 ps of insertion at SS against the plan's own bound of 250 ps (release-7). The tile's views give one clock to output per pin, up to 15.87 ps from the tile's own figure (`make check-model-tile`), which the top's hold repair covers with an early derate on the tiles.
- IR at the traffic envelope: the top with its tiles misses 3% by 0.034% (VDD) and 0.147% (VSS) on release-7's netlists, and the top alone misses its 2.25% share (2.640% and 2.767%). The top's own part lies mostly in the M8 and M9 mesh, already at its widest straps, and the analyzer draws each tile's current at the middle of its M6 pins, which lengthens the path through the mesh.
- ECO routes: a detailed route of a routed database in a fresh session reworks the whole block. The tile's ECO in release-7 sized two drivers and its route then took five passes over the whole tile. At the top it can meet pins without access points (DRT-1231) on nets that the ECO did not touch, and the next session then routes again.
- Mutant survivors at the top: `rtl/statistic_counter.sv:39` (bit 16 of a corrected-bits counter's upper carry stuck at 0) needs a count past 2^32 corrected bits, and `rtl/statistic_counter.sv:51` (bit 7 of a failed-frames counter's upper part stuck at 0) a count past 2^23, about 8 million frames. A test that preloads the counters was written and caught the second, but the sign-off refuses a bench that reaches inside the design, and the preload cannot build on the netlists of the gate-level runs, so it was not added. The bars allow for long counters (48 of 50 caught).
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

`make ci` runs the model tests and the shift-search check, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top's mutants as a run of their own, started first), the tile flow through global placement (which fails on an unconstrained endpoint, an unmatched constraint, an illegal placement or an unconnected supply), the floorplan and scan check with its deliberately bad input, and `signoff run --early` on both levels. `.ci/run` in a clean clone with an empty HOME passed in 565 s at commit 7f9c211 on an otherwise idle machine (758 s at commit 9e16e29, niced beside release-7's top ECO route and a top route).

`make signoff` took 6 h 37 min in run release-7 (with guided trial routes beside it), 4 h 35 min in run release-1, and 4 h 25 min to the top's sign-off in run release-4. It rebuilds both levels from a clean checkout to GDS, the ECO stages included, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the own checks: scan shift through every chain, SLVT share, placed utilization and channels, clock skew and insertion, the tile views against the tile, the Icarus four-state reset run, the IR maps of both rails at both levels on the sign-off's power and on the envelope of four traffics' gate-level power, and flat timing, each also on its deliberately bad input. `make traffic-power traffic-ir` compares the virus with other traffic by instance power and IR. Stages are redone when the content of their inputs changes. `THREADS` (default 4) pins the thread count of placement and global route; the later tile stages (6 threads) and the top (12) pin their own counts in their make rules. `build/` may be a link to a cache folder.
