Riesa-LDPC design review
========================

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it. A second review of the plan added the cases S1 to S3. The closure work found the cases C1 to C19 in its runs, and a review of the plan's changes during closure (virus, top clock, IR split, outlines) added K1 to K6. Moving the lane statistics out of the west band beside their tiles was reviewed in the same way and added L1 to L4, and the runs after the move found L5 and L6. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (`test=...`).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A frame converges at iteration 2 and the X and S gates, enabled by the OR of S, close. The next frame loads the engine, but S stays frozen at zero behind its own closed gate, so every later frame on that engine leaves with the old decisions and no fail flag.
     - serious
     - A reset run flag and a syndrome-valid flag per engine. The load opens every gate and clears syndrome-valid, convergence needs syndrome-valid, and no gate enable depends on S alone.
     - bench `test=converge` (frames converging at 0 to 6 iterations, back to back on one engine, and after failing frames, with bursts through both engines of every lane), `test=core_reset` (reset of a stopped engine), tile bench `test=resets`
   * - R2
     - Engines side by side in west and east halves make every variable's load, decision and correction wires run about 45 um north-south, which with the check wiring takes about 65% of M3 and M5.
     - serious
     - Engines stacked as full-width bands south and north of a central spine with the buffers and control. Correction counting inside each engine, check wiring east-west.
     - tile global route at placement (run tile-groute-2: no overflow, M3 the busiest layer at 53%, congestion map in `runs/`); zero overflow is required again before detailed routing
   * - R3
     - Scaling the kit's drop figures to a tile at about 17 mW and a checkerboard of bumps gives 1.8 to 2.1% at the top against its 1.6% share.
     - serious
     - Power estimate raised to 15 to 20 mW per tile. M8 and M9 form a wide power-only mesh fed over each whole pad. The split stays 0.8% and 1.6% until both levels are measured, with the sum held at 2.4%.
     - IR maps per rail at both levels (runs ir-1 to ir-4, release-1, tile-grid-1, release-7), sign-off `ir` at both levels: the routed top read 1.895% on VDD against its 1.8% share in release-1, and after the mesh and channel straps the sign-off reads 1.577% at the top (run top-route-18). At 1.25 times the envelope of the traffics' power the top with its tiles still reads 3.034% (VDD) and 3.147% (VSS) against 3% (release-7), so the finding stays open in `signoff/pending` (`traffic_ir`)
   * - R4
     - Frame A takes engine 0, a partial frame is aborted by an early start that begins frame B. If the rotation advanced at the start of a frame, B would load engine 0 over A before A leaves.
     - moderate
     - The engine is chosen, and the rotation advances, only when word 3 of a complete frame is accepted.
     - bench `test=aborts` (early start, missing word and stray word between back-to-back good frames)
   * - R5
     - The statistics bundle had no fail bit and `out_fail` ends at the north output register, so the failed-frames counter had no input.
     - moderate
     - `stat_fail` added to the tile's north-edge pins.
     - bench `test=counters` (failed-frames count of every lane against the frame records)
   * - R6
     - The parity part is a 3 x 3 array of circulants whose block rows sum to the all-ones vector, so its rank is at most 94 and bits 0 to 479 cannot be an information set.
     - moderate
     - The search requires rank 94 for H and its parity part and names the two parity positions (543 and 575) that the encoder sets to zero.
     - `model/shift_search.py` asserts four-cycle freedom and both ranks, and rejects `tests/cases/shifts_four_cycle.json`
   * - R7
     - The `clk` side performs a write and raises its acknowledge, the core reset falls just after, and the synchronized acknowledge reaches `reg_ack` inside the core reset. If the reset clears the acknowledge first, the request is still open when the reset ends and a snapshot runs twice.
     - moderate
     - An access is accepted when the `clk` side performs it, never in reset. The interface note states each outcome, and the status bits report a core reset between snapshots.
     - bench `test=core_reset` (reset asserted in each cycle of a write and of a snapshot, access in the first allowed cycle after the reset), `test=reg_reset`, `test=both_resets`
   * - R8
     - The `clk` side uses the held address two `clk` edges after the first synchronizer stage, so the address may trail the request by at most about 1.75 ns. A bound of one `reg_clk` period would pass timing and write to the previous address. The tile pins had no budget, driver or load.
     - moderate
     - Data that crosses with the handshake is bounded by one `clk` period. The tile's pin budgets are 40% inside and 60% outside in `func` and half the period in `shift`, with the top's driver and load, in the project's own sign-off configuration.
     - sign-off `sdc` and `constrained` at both levels, bench `test=registers` (`reg_clk` phase swept against `clk`)
   * - R9
     - With the limit at 6 an engine is idle on one edge in eight, so its message registers switch on 7 of 8 edges, not every cycle.
     - moderate
     - None to the design. It is the highest activity the pipeline allows, stated in the plan, and power and IR are measured at it with the 1.25 factor on top.
     - sign-off power on the routed tile with the bench `test=workload` (45.3 mW at TT, run tile-route-2)
   * - R10
     - With three engines the plan gives 22 cycles, within the specified 23, but the locked goal is 19.
     - moderate
     - ENGINES is 2 and the latency is 18 cycles, so the goal of 19 applies as locked.
     - goal `bench_max_latency_cycles` from every bench run
   * - R11
     - The locked cell ceilings are twice the estimates, so the size check admits 81,000 and 36,000 cells.
     - moderate
     - None. The ceiling allows for synthesis settings. The planned size is held by the cell count at the first synthesis, recorded by unit in the run table.
     - sign-off `size`, synthesis report by unit in `runs/`
   * - R12
     - Counted from the edge that drives word 0 to the edge that samples word 3, the same pipeline gives 19 cycles and no spare.
     - moderate
     - Latency is the index of the cycle with word 3 on `lane_out_data` minus that with word 0 on `lane_in_data`, stated once in the interface note.
     - every bench run prints `FIGURE latency_cycles` and fails on any frame that is not exactly 18
   * - S1
     - A frame with one block column all ones toggles all 1,728 messages and 576 decisions every iteration, while random failing frames toggle about half of them, and both meet a virus defined by duty alone. IR could then sign off at half the real message activity.
     - serious
     - The virus is specified as data in the plan (block column n mod 18 all ones, alternating with its complement, XOR-ed with a random codeword for each frame so that the lane path toggles like data), and the bench's `test=workload` sends exactly these frames. The model's tests assert that every message toggles every iteration.
     - `tests/test_model.py`, bench `test=workload`, runs traffic-1 (the pattern alone let random and failing words draw up to 78% more in the lane path) and traffic-2 (with the codewords the virus bounds every unit but the statistics path, 0.9 mW, and gives the worst drop of every map)
   * - S2
     - A lane output has 888 - 355 - 25 = 508 ps from the `clk` pin, which must carry the trunk to the east tiles, a tile-depth tree, clock-to-output and the output buffer. With the same latency, a 0 ns minimum input delay needs about 400 ps of hold padding on each of 1,168 inputs.
     - serious
     - Port delays count from the mean clock arrival at the port registers (`at_mean_arrival`), so the insertion delay is outside the budgets and the lane registers are held within the skew window. The integration note states the chip's side.
     - sign-off `sdc` and `clocks` (port registers within 5% or 30 ps of the mean arrival); the tile passes both, and the top's first pass misses timing by about 0.6 ns with repair off
   * - S3
     - A snapshot is performed, the core reset clears the acknowledge before `reg_clk` samples it, and the still-open request performs a second snapshot after the reset that overwrites the counts and clears the reset bit, so the host sees near-zero counts and no sign of the reset.
     - serious
     - The core reset does not clear the `clk` side's acknowledge level, which falls only with the request, so a performed access is never performed again after the reset. The snapshot also copies the live reset bit into `SNAP_RESET_SEEN` in the same cycle as the counters, then clears the live bit, and the host reads `STATUS` after the counters, which covers a reset that falls between the snapshot and the reads.
     - bench `test=core_reset` (reset in each cycle of a snapshot), `test=counters`
   * - C1
     - Synthesis mapped each register to DFFHQN behind an inverter on D, so the flop held the complement of the RTL's value and the sign-off's `rtl` check paired every register as different at both levels.
     - moderate
     - The inverter goes after the DFFHQN output (`flow/flop_map.v`), so the flop stores the RTL value. Cell area rose 1.5%.
     - sign-off `rtl`, `equiv` and `gatesim` at both levels (run signoff-2)
   * - C2
     - The tree builder's clustering reached the tiles' clock pins after 430 to 460 ps, spread the top's registers from 81 to 893 ps, and hold repair then wanted 6,082 buffers.
     - serious
     - A designed top clock: a trunk along the row gap, an H-tree to equal column branch points, a buffer per tile pin, and register taps delayed by the tile's own tree from its views.
     - run top-cts-1 (tile pins within 4.1 ps, port registers within 10 ps of the mean, 315 hold buffers on register paths), sign-off `clocks`, `make check-clock-top`, flat timing
   * - C3
     - The top's detailed route left 5,201 markers, 92% of them in the west band, packed to 82% of its rows with about 620 nets crossing it and the M7 pair's via stacks in its middle.
     - serious
     - The west band takes the full core height and the west corners, the tiles' east and west halos shrink to 0.432 um, and the band keeps only its middle M7 pair and one at the core edge.
     - runs top-route-3 and top-route-4 (router markers by place and type), run release-1 (the top routed with no violation)
   * - C4
     - The virus pattern left the lane path nearly still, so random and failing words drew up to 78% more there and the top's worst IR cell moved under them.
     - moderate
     - Every virus frame is XOR-ed with a random codeword, which keeps every message and decision toggling (since replaced by the words of K1).
     - `tests/test_model.py`, runs traffic-1 and traffic-2
   * - C5
     - The tile's timing views carry only the late clock to output, 17.6 ps later than the tile's early one at SS and 9.0 ps at FF, so the top read hold at the tile outputs too well.
     - moderate
     - `make check-model-tile` measures every arc of the views against the tile. The top repairs hold with the tiles' arcs derated early to 0.90, and flat timing judges the result.
     - `make check-model-tile`, flat timing at FF
   * - C6
     - The ECO stage's extraction rewrote every routed wire and dropped the router's patches, so its detailed route read the whole tile as broken.
     - moderate
     - The ECO copies each wire before extraction and restores it after writing the parasitics.
     - `make eco-tile` (run tile-route-3)
   * - C7
     - Nets between the west band and the far tiles got no repeaters where they pass a tile, and placement's repeaters stood up to 150 um off their wires; a scan chain across the die had 2 ns of slew.
     - moderate
     - The top's clock-tree stage lays repeaters every 90 um along the corridors between the tiles, sizes the crossing drivers up, and puts the statistics relay's last stage beside the counters in the west band.
     - run top-route-4 (setup and slew at global route and after routing)
   * - C8
     - Lane and scan inputs with a minimum input delay of 0 miss hold by 50 to 76 ps at SS, because the derates part the reference register's early arrival from the capturing register's late one over a 500 ps clock path that they do not share.
     - moderate
     - The lane inputs are padded with delay cells, and the plan's timing budgets say so.
     - run top-cts-1 (hold buffers by endpoint), sign-off `slack` at the top
   * - C9
     - A south tile drives its lane outputs across the north tile on M7 with no repeater. Extraction gives each crossing 2.8 kohm and 60 fF, mostly coupling to the neighbouring crossings, while the tile's constraints loaded its outputs with 5 fF. The tile's drivers then give slews up to 718 ps at the north band at SS, and 620 slew misses remain after the ECO, which may not touch a crossing.
     - serious
     - The tile's constraints load the lane outputs with the crossing's 60 fF and hold their transition to 100 ps, so every tile sizes its output drivers for the south row and leaves the crossing's own RC room. The plan gives the crossing's figures. Repair left the lane outputs' port buffers beside the output registers, 50 um from the pins (run tile-route-5), so the tile now puts every output port buffer at its pin and makes the lane outputs' buffers BUFx12f.
     - run release-1 (the miss), runs tile-route-4 and tile-route-5 (the fix), run release-2 (the tile meets its limits and the top's worst falls to 538 ps), runs top-route-8 and top-route-9 (row C13), sign-off `electrical` at both levels, which passes at the tile in release-7 and at the top in runs top-route-17 and top-route-18 (worst slew 316.9 ps, not on a crossing)
   * - C10
     - The tile's BUFx12f lane output drivers stand in the core's top rows, 3.4 um above the last M6 pair, which feeds those rows from one side, and the tile's VDD drop reaches 0.736% against its 0.6% share (run release-2).
     - serious
     - The M6 pairs stand 32 tracks north, 1.4 um below the core's top and 2.6 um above its bottom. The same tile with only its grid rebuilt reads 0.550% VDD and 0.414% VSS.
     - run ir-5, sign-off `ir` of the tile in run release-3 (0.582% VDD and 0.446% VSS against 0.6%)
   * - C11
     - The short M7 straps over the south band's top rows copy their neighbours' via stacks, and the top's DRC finds 294 bends each on M5 and M6 there (M5.AUX.3, M6.AUX.3), a class that stock blocks do not have (run release-2).
     - moderate
     - Each copied stack takes the M5 and M6 patches of the stack that it copies, so that every landing shape is the same rectangle as in pdngen's own stacks.
     - sign-off `drc` on the route-stage database of run top-route-9 (pass), and of the top in the next release run
   * - C12
     - The ECO's detailed route meets a pin without an access point (DRT-1231) on a net that the ECO did not touch. Called again in the same session, the router keeps the first call's markers and adds its own, and the top's ECO stalled at 921 markers (run release-2).
     - serious
     - The detailed route of the ECO runs in a session of its own, which make starts again on the database with that net's wire removed, up to five sessions.
     - run top-eco-1 (clean in the third session), the ECO stage of both levels in every release run. In run release-3 the tile's ECO route, which reworks the whole dense tile in every session, stopped twice and was given up. In release-7 the tile's ECO route finished, in five passes over the whole tile, and the top's ECO in run top-route-18 changed one cell. The whole-block rework stays listed in the README's open items
   * - C13
     - The crossings do not take M7 over the other tile. Of the 480 south-tile outputs of run release-2, 399 ran their 130 um on M3 or M5, in the 1.08 um strip along each tile's east edge that the tile's abstract left open and in the channels, and reached the north band with up to 538 ps of slew. The global router had counted M7 over the tiles as blocked, because it copies a macro's blockage onto the top layer of its range when the macro blocks the layer below.
     - serious
     - The tile's abstract blocks its whole outline on M1 to M6, and the top routes globally up to M8, which it leaves empty, and in detail up to M7. With both, 231 of the 492 south-tile output crossings run the whole height of the north tile on M7 in run top-route-9, and the rest still climb a channel or band, because the global router counts M7 over a tile at 7.0 of its 8.9 tracks a gcell taken before any net (its rule for a layer above a blockage, and the straps), so a detour is cheaper (run top-gr-1). Route guides that take each crossing straight over the tile (flow/crossing_guides.tcl) cut M3 and M5 wire by 66,000 um but left 91 V7 and M8 markers where the detailed router stepped onto the supply mesh (run top-route-11). With the router kept below M8 (row C15), a second form of the guides with three rows of gcells at each end stalled at 288 markers on M6 and M7 (run top-route-13), and run top-route-15 showed why: crossings on the M7 track beside a 0.544 um strap, which the spacing table forbids, and jogs onto the tiles' M6 around them. The route stage blocks those tracks before pin access (commit 8b7f764), the finish stage removes the blockages (commit 053968a), and the guides are on by default (commit 7c1f1ff). Run top-route-17 routed to 0 markers in six passes with all 1,076 crossings over their tiles on M7, and its sign-off `electrical` passes (worst slew 319.8 ps, not on a crossing).
     - runs top-route-8, top-route-9, top-gr-1, top-route-10, top-route-11, top-route-13, top-route-16 and top-route-17 (`scripts/crossing_routes.tcl` classes each crossing), sign-off `electrical` of the top
   * - C14
     - The tile's route stage leaves slew misses that only extraction shows. In run release-3 an AO22x1 drove an 83 um net at 333.6 ps against 320 ps, which the route stage had estimated at 14.4 fF and 191 ps, against 25.5 fF extracted, 1.77 times, so its 20% margin did not cover it, and the ECO's detailed route of the mended tile then failed in every session.
     - moderate
     - The ECO first swaps the driver of each slew miss to its SLVT twin, on the same footprint, and keeps the swap only if the misses fall and hold and setup keep their figures, so the tile keeps every wire.
     - run release-4 (tile `electrical` passes, ECO with no wire changed)
   * - C15
     - The top's detailed router routes signal nets on the M8 supply mesh, which is above the top's routing range. Release-4 has 29 of lane 1's crossing inputs on M8 by the south band, and the guided crossings of run top-route-11 ended with their last markers on V7 and M8.
     - serious
     - The detailed router takes its layer range once, when it is first loaded, which is at pin access before the global route, and the global route's range then reached up to M8. So an obstruction on M8 made later (commit 199bc23) had no effect, and release-5 still left 24 nets on M8. Pin access now runs with the detailed route's range, M2 to M7, before the global route's range is widened (commit 3c5a63a), and the obstruction is gone. Without M8 the route of release-6 stalled at 32 markers, because the south band's short M7 straps ran up to the tiles' edge and left the crossings no place to step onto their tracks. The straps now end at their highest stack (commit 8d9cf41), and run top-route-14 routed to 0 markers with no wire on M8, and its sign-off `routing` passes.
     - runs release-5, top-route-13, release-6 and top-route-14 (sign-off `routing` of the top passes)
   * - C16
     - The top's clock structure meets its bars at placement and misses them once routed. In run release-4 the tile pins arrived over 43 ps at SS against 3 ps at placement, and the lane registers lay up to 87.1 ps from their tile's registers against 44.4 ps. Each tile pin hung on 65 um of M3 from its branch buffer, since a net that clocks a pin directly takes the signal layers, and saw 83 to 140 ps of slew, which the tile's view does not model. Two trunk nets of 130 um in the row gap differed by 20 ps a stage once routed.
     - serious
     - A BUFx12f beside each tile pin, the same buffer count on every tile branch, trunk buffers at most 90 um apart, and the structure's nets at double spacing on the clock layers (double width breaks the kit's rectangle-only rule). At placement the tile pins arrive at 275.0 to 277.6 ps at SS (run top-cts-2). Routed in release-5 they arrive at 254.0 to 257.1 ps, the port registers lie within 20.3 ps of the mean and flat hold at FF is +6.6 ps. The lane registers still lie up to 63.4 ps from all of their tile's registers, whose own tree spans 46 ps. The tree stage balanced on M5 wire at the usual spacing, and the double-spaced structure extracts at about 21 ohm and 0.107 fF a um (`make clock-wire-rc`), so the long band taps came out early once routed. The stage now balances on the extracted figures, and routed (run top-route-18) every lane register lies within 44.4 ps of its tile registers, and moves a leaf buffer that the tree builder left away from its registers (58.9 um and 84.4 ps of clock slew in release-7, sign-off `clocks` passes in run top-route-17).
     - runs top-route-12, top-cts-2, release-5, top-cts-3, top-route-17, top-route-18, top-cts-4 and release-8 (`check-clock-top`, flat timing, sign-off `clocks`); in release-8 sign-off `clocks` and flat timing pass and `check-clock-top` still misses on 3 items (README, open items)
   * - C17
     - Scan enable reaches 86 to 107 scan pins a net, strung along the bands on M2. In run release-4, 75 of those pins saw 320 to 368 ps of slew with 35 ps at their BUFx24 drivers, the wire's resistance against 90 fF of pins, which placement estimated within the limit. The ECO's repair did not see it, since it has no wire estimate on the extracted database.
     - moderate
     - The top's repair takes a fanout bound of 32 from placement on (run top-place-1: 979 buffers against 562, no data net over 32 loads).
     - run top-place-1, run release-5 (no scan enable pin over the limit in sign-off `electrical`)
   * - C18
     - The top's ECO mends a slew miss on extracted wires by sizing its driver, but repair then buffers the near misses that its own margin finds. In run release-5 it put 10 buffers on the register file's read chain from lane 1's statistics, legalization moved them along the west band, and the rerouted chain missed the limit on 16 pins (worst 515.0 ps) where 2 had missed before the ECO.
     - moderate
     - The ECO sizes the driver of every pin within repair's slew margin of the limit on the extracted wires, not only of the misses, before repair runs (commit 60bf819).
     - run release-6 (sign-off `electrical` of the top)
   * - C19
     - Under failing and random words the tile's map exceeds the virus's by up to 2.6 mV at a group of engine 0 cells (XNOR2 cells of the check trees, run traffic-4). A message that changes every cycle leaves the XOR of any two such messages constant, so the virus keeps the message registers at their most and the check trees still, and no one traffic gives both. Every tile map also misses the tile's VDD share at the lane output drivers in the top row.
     - serious
     - The project's own IR maps take every instance at the most that it draws in any traffic and any tile copy, which bounds the drop of each traffic at every instance, since the drop grows with every current. `make signoff` runs them (`make traffic-envelope-ir`). The bench's workload keeps the virus, which draws the most in total. The tile's M5 straps are at 2.7 um (commit d8af103), which takes the tile's envelope map from 0.938% to 0.394% (VDD) on the same layout.
     - runs traffic-4 and tile-grid-1, `make traffic-envelope-ir`
   * - K1
     - Any channel word y with syndrome all ones keeps every message and decision toggling. Sending y = (a, ~a, a, ~a) and ~y alternately toggles the lane words about 75% and every message register at each reload, against 50% and about half with random codewords, so the virus is not the worst of its own family.
     - moderate
     - In the model a word and its complement in turn leave every engine reloading the frame it holds, so the virus takes (a(n), ~a(n), a(n), ~a(n)) with a(n) drawn among the 2^51 solutions: lane words toggle 87.6% and reloads about half. It draws 3% more for the die than before and bounds every hot spot; only the statistics path stays under failing frames.
     - `tests/test_model.py`, run traffic-3
   * - K2
     - The virus pattern's words differ in 112 to 144 of 144 bits at a change of polarity, not in at most two block columns, and C(1) complements the channel bit rather than being 0.
     - minor
     - The plan says 20% on average and states C(1) correctly.
     - plan text
   * - K3
     - The plan gives the tile's insertion as 296 ps from the routed check while the top balances against the view's 231.4 to 272.1 ps of the same run, so a top register can sit 51 ps from a tile register.
     - moderate
     - Take the window and the tile's bound from one measurement at the clock pin slew the top gives, and close the window on flat timing.
     - flat timing (the top against the tiles' registers), `make check-clock-top`
   * - K4
     - The plan said a minimum input delay of 0 needs no hold padding at the lane inputs, which run top-cts-1 contradicts (C8).
     - moderate
     - The plan now states the padding.
     - plan text, run top-cts-1
   * - K5
     - With the 12.00 um row gap the north tiles stand 0.12 um off the top's 0.27 um row grid, though on the M4 tracks, so the tile does not drop onto every top grid as the plan claimed.
     - minor
     - None to the floorplan: the tile is a block and the top's rows stop at its halo. The claim holds for the M4 and M5 tracks only.
     - `scripts/check_floorplan.py top`, run top-route-2 (pin access)
   * - K6
     - Outline bullets still gave 105 um tiles and a 470 x 245 um die.
     - minor
     - The bullets follow the 114.48 um tile.
     - plan text
   * - L1
     - At global route the west band's snapshot request fanned out to 2,352 counter and snapshot registers over 265 um of band, and the band's north to south nets detoured to 116 to 140 fF, with setup at -4.6 ns (run top-route-4).
     - serious
     - Each lane's counters and snapshots stand at its tile's north edge (the row gap for the south tiles, the north band for the north tiles) behind a single relay stage. Every lane registers the snapshot request once more, and the snapshots come back over one 32-bit read chain per row, so the register port performs an access six `clk` cycles after it takes the fields (seven since each lane registers the access address beside its tile, after run release-1).
     - bench (every run reads snapshots; `test=core_reset` and `test=reset_window` reset across snapshots), four-state run, run top-route-5
   * - L2
     - The tap groups of the top's clock named no group for the row gap, which now holds about 1,480 registers, among them the 64 that take `stat_*` from the south tiles and must lie in the tile window.
     - moderate
     - The row gap is grouped by column like the south and north bands and fed from the column's branch point. The tap script finds the groups by band, so only the plan's text changed.
     - run top-route-5 (balance report)
   * - L3
     - The unit table listed one read chain stage per lane and no word register, which gives five edges of settling, not six.
     - minor
     - The table lists the request register, the word register and the chain stage.
     - plan text
   * - L4
     - The plan put the later acknowledge at about one `reg_clk` period, but 4.4 ns can move `reg_ack` by two `reg_clk` cycles.
     - minor
     - The plan says one or two cycles and gives the worst case, 9 `reg_clk` cycles against the 16 that the interface note allows.
     - plan text, bench (acknowledge bound checked on every access)
   * - L5
     - The access address ran from the west band to every lane's word register and was decoded there in the same cycle, about 450 um of wire and five levels of logic, and the top's setup missed by 3.4 ps at SS into lane 5's word (run release-1).
     - moderate
     - Each lane registers the address beside its tile and decodes the registered copy. The register port performs the access one cycle later, seven `clk` cycles after it takes the fields, and `reg_ack` comes at most 10 `reg_clk` cycles after `reg_req` rises.
     - bench (every snapshot read, acknowledge bound checked on every access), sign-off `slack` at the top in run release-2 (the path is gone)
   * - L6
     - The snapshot of each statistics counter waited for the saturation term, a 33-input AND of the upper part that synthesis maps as a chain of 11 OR gates. With the counters' 53 ps of launch-late skew and a 102 ps delay cell that hold repair put on the shared start of the chain, the top missed setup by 18.2 ps at SS on 17 snapshot registers (run top-route-6).
     - moderate
     - The counter keeps the all-ones flag of its upper part in a register, updated a cycle ahead from the registered carry, so the snapshot mux waits for two gates. The top's hold repair after the tree and in the ECO asks for 100 ps of setup slack at SS, a whole delay cell, before it delays a path.
     - bench and mutants (`make ci-function-top ci-mutants-top`), the synthesized top's statistics paths (307.6 ps of slack with ideal clocks, from 190.6 ps), sign-off `slack` at the top in run release-2 (setup +40.0 ps at SS, a hold miss of 0.09 ps on the flag's own path) and in run top-route-18 (setup +32.0 ps at SS, hold +5.8 ps at FF, no miss)
