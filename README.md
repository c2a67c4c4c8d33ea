# Riesa-LDPC

Riesa-LDPC is the hard-decision inner LDPC decoder of an 800G optical module DSP. Eight identical tiles (`riesa_tile`) each decode one lane of a quasi-cyclic (576, 482) code by flooding Gallager-B with one bit per edge, one full iteration per cycle, in two iteration engines. The top level (`riesa_top`) holds the lane pipeline registers, per-lane statistics counters and a register port on its own clock. The target is ASAP7 at 1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C, and no macros.

![Top after detailed route, M2 to M5](runs/release_5_top_layout.png)

The picture is the top of run release-5 (`flow/draw_top.py --outline` on its GDS), drawn below the M6 to M9 power straps: the eight tiles in two rows of four (inside them only the top's via arrays down to the tiles' M6 straps are drawn), the south band with the lane input registers, the north band with the lane output registers and the odd lanes' statistics, the row gap with the even lanes' statistics and the clock trunk, the channels, and the west band with the register port, reset control and scan pins.

## Status

The design is **not signed off**: `riesa_tile` is, `riesa_top` is not, and no release has been made.

Run release-6 (a clean clone at commit 3c5a63a, moved to 60bf819 before the tile's ECO and to b6490b6 before the rest; see runs/release_6.rst) rebuilt the tile, which is release-4's and release-5's byte for byte in its views, and its `signoff run` gives **SIGNOFF PASS** at `riesa_tile`. Its own checks pass but the clock at SS (insertion 272.4 ps against the plan's 250 ps, skew 45.2 ps against 44.4 ps) and the views' clock to output (14.35 ps against 5 ps).

Release-6's top did not reach a database. The detailed router now keeps to M2 to M7 (it had taken its layer range from the global route's, up to M8, so 24 crossings stepped onto the M8 mesh in release-5), and without M8 its route stalled at 32 markers where the south band's short M7 straps met the tiles' edge, until the kernel stopped it for memory. The south band's short straps now end at their highest stack, below the band's last row, and run top-route-14 built the same floorplan through its ECO to a final database with no wire on M8. Its `signoff run`, in a build without the tile's run, passes `routing`, DRC, LVS, IR, clocks and slack, leaves `electrical` open on the 139 crossing receivers, and fails `levels` and `record` for want of the tile's run (runs/top_route_14.rst).

The latest top from a whole release is therefore release-5's. Its clock structure held its balance through routing, `clocks` and `slack` pass, and flat timing passes in both modes at SS and FF. Its `signoff run` is open on `electrical` (155 slew pins over 320 ps at SS, 139 of them receivers of tile crossings that climb a channel instead of crossing the other tile on M7) and `routing` (24 crossing nets on the M8 mesh), which top-route-14 has since closed. Run traffic-4 mapped IR from gate-level instance power on the release netlists: the virus draws 519.1 mW for the die, 16.8% more than the sign-off's power, and with the tiles' own drop the top reaches 3.197% (VDD) and 3.103% (VSS) at 1.25 times against the specification's 3%, so IR is not met either. Every miss stands in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, core | 1.125 GHz at SS with OCV | tile setup +31.6 ps (release-6); top +27.8 ps (ECO, extracted); flat +27.8 ps | release-5, release-6 |
| Hold | met at SS and FF | tile +6.6 ps at FF; top +9.8 ps at FF (ECO, extracted); flat +6.6 ps at FF and +26.2 ps at SS in func | release-5 |
| Throughput | 144 coded bits per cycle per tile | 144 (`FIGURE lane_coded_bits_per_cycle`) | bench `test=workload` |
| Latency | at most 19 cycles | 18 cycles for every frame | every bench run |
| Tile cells | about 27,000 | 44,906 placed (40,228 at synthesis) | release-5 |
| Top cells | about 12,000 | 27,547 with tree, hold and repair cells (22,104 placed, 18,813 at synthesis) | release-5 |
| Tile utilization | 54% | 55.39% placed (59.59% final density after tree, hold and repair cells) | release-6 |
| Tile outline | at most 13,160 um2 | 114.48 um square, 13,106 um2 | release-6 |
| Top outline | at most 136,200 um2 | 501.77 x 266.76 um, 133,852 um2 | release-4 |
| SLVT share | at most 28% of cells | 12.2% in the tile (release-6), 9.8% in the top's own cells and 12.1% flat (release-4) | release-6, release-4 |
| Top channels | at most 12 um | 9.94 um in a row, 12.00 um between rows | release-4 |
| Static IR drop, tile | 0.6% at virus power (0.75% at 1.25 times) | on the sign-off's power 0.728% VDD and 0.558% VSS at 1.25 times (release-6); on the gate-level virus power **0.874% VDD** (miss) and 0.667% VSS | release-6, traffic-4 |
| Static IR drop, top | 1.8% at virus power; 3% per rail with the tiles at 1.25 times | 1.570% at sign-off (release-5); own map on the sign-off's power, with the tiles, 2.723% VDD and 2.650% VSS at 1.25 times (release-4); on the gate-level virus power, with the tiles, **3.197% VDD and 3.103% VSS** (miss) | release-5, release-4, traffic-4 |
| Virus power | 15 to 20 mW per tile (estimate) | sign-off 52.60 mW per tile at TT, 446.3 mW for the die (release-5); gate level 61.45 mW per tile, 519.1 mW for the die (traffic-4) | release-5, traffic-4 |
| Routing | no violation | tile 0 (release-6); top 0 with no wire on M8, sign-off `routing` passes (top-route-14); release-5 had 24 nets on M8 | release-6, top-route-14 |
| DRC and LVS | no class beyond a stock block's | both levels pass | release-5 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 97.9% | release-5 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (release-6); top open on electrical, `routing` passing (top-route-14, a trial build without the tile's run) | release-6, top-route-14 |

The rows that name release-4 come from own checks that were not run on a later top. The tile of release-4, release-5 and release-6 is the same, and the tops of release-4 and release-5 have the same floorplan.

## Open items

- Lane output crossings (`electrical` at the top): in release-5, 291 of the 492 south-tile outputs climb a channel or band instead of crossing the north tile on M7, and 139 crossing receivers miss the slew limit, worst 630.8 ps against 320 ps. The global router counts M7 over a tile at 7.0 of its 8.9 tracks a gcell before any net is routed (its rule for a layer above a blockage, and the straps), so a detour is cheaper (run top-gr-1). Route guides that take every crossing straight over the tile (flow/crossing_guides.tcl) move the wire onto M7, but the detailed route stalls with them: at 91 markers on V7 and M8 in their first form (run top-route-11) and at 288 on M6 and M7 in their second, with three rows of gcells at each end and no M8 (run top-route-13, 80,000 um of wire moved onto M7). They stay off by default. Where the last markers stand has not been read.
- Top nets on M8 (`routing` at the top): the detailed router takes its layer range when it is first loaded, at pin access, and the global route's range then reached up to M8, so 24 crossing inputs of the north tiles stepped onto the M8 mesh by the south band in release-5, past an obstruction made later. Pin access now runs with the detailed route's range (commit 3c5a63a, no M8 wire in runs top-route-13 and release-6), but then release-6's route stalled at 32 markers, because the south band's short M7 straps reached the tiles' edge and left those steps no room. The straps now end at their highest stack (commit 8d9cf41). With that change run top-route-14 routed the top to 0 markers with no wire on M8 in 46 minutes, its ECO route ended clean, and the sign-off's `routing` passes on its final database, so the pending row is gone.
- Other slew misses at the top: 16 pins of the register file's read chain from lane 1's statistics in release-5, where 2 missed before its ECO. The ECO's repair buffered the near misses and legalization moved the buffers along the west band. The ECO now sizes the driver of every pin within the slew margin instead (commit 60bf819, review row C18). In run top-route-14 it sized 16 drivers, repair then found 1 slew miss instead of 10, and the ECO ended with no miss on the read chain (139 misses, all crossing receivers, on its extracted wires); its sign-off reads 139 slew pins over at SS, all crossing receivers.
- ECO routes: a detailed route of a routed database in a fresh session reworks the whole block and meets pins without access points (DRT-1231) on nets the ECO did not touch. In release-5 the top's ECO route stopped at `u_register_file.scratch[9]_reg/SI` after 37 minutes and then at DRT-0255 on an M8 net; its third session was started by hand without the M8 obstruction (runs/release_5.rst). The tile's ECO mends its slew misses by flavour swaps and keeps every wire.
- The top's clock (own check): on release-5's routed top the tile pins arrive within 3.1 ps of each other at SS, the latest tile register at 505.3 ps against 530 ps, and the port registers within 20.3 ps of the mean. The check now judges each lane register against the tile registers that it meets, those behind the `in_*` or the `out_*` pins in the tile's own timing. The lane input registers pass (37.4 to 43.5 ps at SS), the lane output registers miss (47.6 to 55.2 ps at SS, up to 48.4 ps at FF): they are about 15 ps early, because the taps are balanced on M5 wire estimates and the north band's long clock paths shrink more than the tile pins once routed. The skew over all top registers (80.5 ps at SS) and the lane input clock gate groups (31 to 38 ps against 25 ps) also miss. The tree leaves 4,085 hold buffers, most of them padding the lane and scan inputs.
- The tile's clock: 233.3 to 272.4 ps of insertion at SS against the plan's own bound of 250 ps, and 45.2 ps of skew against 44.4 ps (release-4). The tile's views give one clock to output per pin, up to 14.35 ps from the tile's own figure (`make check-model-tile`), which the top's hold repair covers with an early derate on the tiles.
- Mutant survivors at the top: `rtl/statistic_counter.sv:39` (bit 16 of a corrected-bits counter's upper carry stuck at 0) needs a count past 2^32 corrected bits, and `rtl/statistic_counter.sv:51` (bit 7 of a failed-frames counter's upper part stuck at 0) a count past 2^23, about 8 million frames. A test that preloads the counters was written and caught the second, but the sign-off refuses a bench that reaches inside the design, and the preload cannot build on the netlists of the gate-level runs, so it was not added. The bars allow for long counters (48 of 50 caught, `make ci-mutants-top` at the commit that registered the all-ones flag).
- IR under the gate-level virus (run traffic-4, on the release-5 netlists): the virus draws 519.1 mW for the die at TT, 16.8% more than the sign-off's `power` (every unit 14 to 18% higher; the ungated clock buffers agree, so the difference is in activity), and on that power the top with its tiles reads 3.197% (VDD) and 3.103% (VSS) at 1.25 times against 3%, and every tile map misses its 0.75% VDD share at the lane output driver row (0.811% to 0.874%). The virus draws the most everywhere but the output buffer (0.5% less than random words), and the failing and random words exceed its drop by up to 2.6 mV at a group of engine 0 cells that the virus leaves nearly still, so by the specification's rule the virus has to change. Neither was acted on yet.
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

`make ci` runs the model tests and the shift-search check, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top's mutants as a run of their own, started first), the tile flow through global placement (which fails on an unconstrained endpoint, an unmatched constraint, an illegal placement or an unconnected supply), the floorplan and scan check with its deliberately bad input, and `signoff run --early` on both levels. `.ci/run` in a clean clone with an empty HOME passed in 698 s at commit 49cd6f4, niced beside a top ECO route at 12 threads (573 s at commit ec1deef beside a top route stage, 544 s at commit 1e8e527 on an idle machine).

`make signoff` took 4 h 35 min in run release-1, and its steps took 4 h 25 min to the top's sign-off in run release-4 (about 4 h 50 min with the own checks). It rebuilds both levels from a clean checkout to GDS, the ECO stages included, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the own checks: scan shift through every chain, SLVT share, placed utilization and channels, clock skew and insertion, the tile views against the tile, the Icarus four-state reset run, the IR maps of both rails at both levels and flat timing, each also on its deliberately bad input. `make traffic-power traffic-ir` compares the virus with other traffic by instance power and IR. Stages are redone when the content of their inputs changes. `THREADS` (default 4) pins the thread count of placement and global route; the later tile stages (6 threads) and the top (12) pin their own counts in their make rules. `build/` may be a link to a cache folder.
