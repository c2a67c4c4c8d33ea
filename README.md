# Riesa-LDPC

Riesa-LDPC is the hard-decision inner LDPC decoder of an 800G optical module DSP. Eight identical tiles (`riesa_tile`) each decode one lane of a quasi-cyclic (576, 482) code by flooding Gallager-B with one bit per edge, one full iteration per cycle, in two iteration engines. The top level (`riesa_top`) holds the lane pipeline registers, per-lane statistics counters and a register port on its own clock. The target is ASAP7 at 1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C, and no macros.

![Top after detailed route](runs/top_route_layout.png)

The picture is the top after its first detailed route (run top-route-2 in `runs/`, the first pass): eight routed tiles in two rows of four, lane inputs on the south edge, outputs on the north edge, and the register port, clock, reset and scan on the west edge. The rebuilt tile is in `runs/tile_route_3_layout.png`.

## Status

The design is **not signed off**. The tile is: its whole `signoff run` ends SIGNOFF PASS (run signoff-2, 27 checks passed), on the tile rebuilt from synthesis with the flow at commit 5231e05. The top is not: its last whole run is signoff-1 on the first pass (run top-route-2), and its new structure (designed clock, new grid, corridor repeaters, full-height west band) has reached global route only (run top-route-4). Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 4a7b958. This round changed the register mapping, the flow, the power virus and the top's floorplan, grid and clock, so no release has been made.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, core | 1.125 GHz at SS with OCV | tile setup WNS +30.5 ps; top -4.6 ns at global route (west band detours) | signoff-2, top-route-4 |
| Hold | met at SS and FF | tile +1.3 ps at FF; top not routed with the new structure | signoff-2, top-route-4 |
| Throughput | 144 coded bits per cycle per tile | 144 (`FIGURE lane_coded_bits_per_cycle`) | bench `test=workload` |
| Latency | at most 19 cycles | 18 cycles for every frame | every bench run |
| Tile cells | about 27,000 | 44,835 placed (40,228 at synthesis) | tile-route-3 |
| Tile utilization | 54% | 55.19% placed (59.34% final density after tree, hold and repair cells) | tile-route-3 |
| Tile outline | at most 13,160 um2 | 114.48 um square, 13,106 um2 | signoff-2 |
| SLVT share | at most 28% of cells | 12.3% in the tile | tile-route-3 |
| Top channels | at most 12 um | 9.94 um in a row, 12.00 um between rows, bands at most 11.88 um | top-route-4 |
| Static IR drop, tile | 0.6% at virus power (0.75% at 1.25 times) | 0.442% VDD, 0.463% VSS (0.552% and 0.578% at 1.25 times) | signoff-2, ir-4 |
| Static IR drop, top | 1.8% at virus power | 1.486% VDD, 1.403% VSS on the new grid with the previous routed top and its pattern virus; not measured on the new top or with the new virus | ir-3 |
| Virus power | 15 to 20 mW per tile (estimate) | 51.55 mW per tile at TT | signoff-2 |
| Routing | no violation | tile 0; top 5,201 in the first pass, 2,218 after three iterations with the new floorplan | tile-route-3, top-route-3 |
| DRC and LVS | no class beyond a stock block's | tile clean; top 241 markers and 191 shorts in the first pass | signoff-2, signoff-1 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 98.9% | sign-off coverage |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top OPEN (first pass) | signoff-2, signoff-1 |

## Open items

- The top is the open work. Its west band (counters, snapshots, register file, relay's last stage) cannot carry its north to south wiring in 12 um: at global route the snapshot enable's nets read up to 140 fF and setup misses by 4.6 ns (run top-route-4). The next step is to place the counters and snapshots beside their lanes, which changes the plan's floorplan and needs its review. One site of placement padding (now in the flow) spread the band, but its first global route with it needed extra iterations that had not ended when this round closed.
- Setup repair at the top stopped on a crossing net's pin (ODB-0372); it now runs without pin swaps and gate cloning, not yet tried on a routed top.
- The tile's clock insertion is 266.7 ps at SS against the plan's own bound of 250 ps, and the tile's views give only the late clock to output (13.66 ps above the tile's early figure at SS), which the top's hold repair covers with an early derate on the tiles (`make check-model-tile`).
- The ECO stage mends small hold misses by flavour swaps that change no wire. Its incremental detailed route starts from about 900 markers on a tile that the route stage left clean, so an ECO that needs new cells stalls; the cause is not yet found.
- The virus was redefined twice this round (runs traffic-1 to traffic-3): every frame is now (a, ~a, a, ~a) with a syndrome of all ones. The statistics relay and corrected-count buses still draw more under failing frames (0.9 mW). On the previous top grid the new virus's south band drops 30.3 mV at 1.25 times; the new grid has not been judged against it.
- Mutant survivors: `rtl/stat_relay.sv:27` acts only in a reset shorter than the specified 8 cycles; `rtl/syndrome_unit.sv:87` is equivalent in functional operation (the message enable's extra loads are overwritten before any use).
- The four-state run reads the RTL through a copy in which the shift-table lookups call the package's function, because Icarus 13 misreads array parameters.
- Flat timing and shift-mode flat timing wait for a routed top.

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

`make ci` runs the model tests and the shift-search check, `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top's mutants as a run of their own, started first), the tile flow through global placement (which fails on an unconstrained endpoint, an unmatched constraint, an illegal placement or an unconnected supply), the floorplan and scan check with its deliberately bad input, and `signoff run --early` on both levels. `.ci/run` in a clean clone with an empty HOME took 650 s at commit e269845.

`make signoff` takes several hours. It rebuilds both levels from a clean checkout to GDS, the ECO stages included, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the own checks: scan shift through every chain, SLVT share, placed utilization and channels, clock skew and insertion, the tile views against the tile, the Icarus four-state reset run, the IR maps of both rails at both levels and flat timing, each also on its deliberately bad input. `make traffic-power traffic-ir` compares the virus with other traffic by instance power and IR. Stages are redone when the content of their inputs changes. `THREADS` (default 4) pins the thread count of placement and global route; the later tile stages (6 threads) and the top (8) pin their own counts in their make rules. `build/` may be a link to a cache folder.
