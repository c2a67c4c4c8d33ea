Riesa-LDPC integration notes
============================

Riesa-LDPC is delivered as the hard block `riesa_top`, 501.77 x 266.76 um, with its eight tiles (`riesa_tile`, 114.48 um square) placed inside it. The block routes its signals on M1 to M7 and uses M8 and M9 for power only. Its supply comes from flip-chip bumps directly above it, and every signal pin lies on the die edge. This note gives what the chip needs to place the block, connect it, clock it, reset it, test it and feed it. The ports, registers and the behaviour of every signal are in the Riesa-LDPC interface note, and the derivation of the budgets is in the Riesa-LDPC plan.

A figure names the run that made it, as listed in the run table. Figures of runs release-1 and release-2 come from builds of both levels from a clean checkout, neither signed off (the top of release-2 from its route stage, since its ECO stage failed), and a figure still marked "to refresh" comes from the first pass (runs tile-route-2, top-route-2, signoff-1, ir-1 and ir-2). Sizes, pin order, budgets and chain structure are set by the scripts and constraints and do not change with the rebuild.

Outline and placement
---------------------

The block is a rectangle in orientation R0 with its origin at the south-west corner. The tiles stand in two rows of four. Lane 2j is the south tile of column j and lane 2j + 1 the north tile. The channels are 9.94 um wide between the tiles of a row and 12.00 um between the rows. The lane input registers fill a south band and the lane output registers a north band. Each lane's counters and snapshot stand beside its tile, in the row gap for the south tiles and in the north band for the north tiles, and the register port and reset synchronizers fill a west band.

.. list-table:: Tile origins (um)
   :header-rows: 1

   * - Column
     - Lanes
     - x
     - y, south tile
     - y, north tile
   * - 0
     - 0, 1
     - 12.960
     - 12.960
     - 139.440
   * - 1
     - 2, 3
     - 137.376
     - 12.960
     - 139.440
   * - 2
     - 4, 5
     - 261.792
     - 12.960
     - 139.440
   * - 3
     - 6, 7
     - 386.208
     - 12.960
     - 139.440

The chip must keep its own routing off M1 to M7 over the block. M8 and M9 over the block carry the block's power mesh, and the bumps land on M9.

Pins
----

Signal pins are 0.36 um long and lie on the die edge, the lane pins on M5 and the west pins on M4. Each tile column takes the pins of its two lanes, bit by bit alternately, within its own x span, so that a pin lies under or over the matching pins of both tiles. Lane inputs come from the chip's equalizer side on the south edge and lane outputs go to the outer decoder on the north edge. Pin positions come from `flow/floorplan_top.tcl` and `flow/pins.tcl` and stand in the top's DEF.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - south
     - `lane_in_valid`, `lane_in_sof`, `lane_in_data`
     - 1,168
     - M5
     - lanes 0 and 1 at x = 12.96 to 127.44, lanes 2 and 3 at 137.38 to 251.86, lanes 4 and 5 at 261.79 to 376.27, lanes 6 and 7 at 386.21 to 500.69
   * - north
     - `lane_out_valid`, `lane_out_sof`, `lane_out_fail`, `lane_out_data`
     - 984
     - M5
     - the same column spans as the south edge
   * - west
     - `scan_en`, `scan_in`, `scan_out`
     - 145
     - M4
     - y = 62.17 to 131.29
   * - west
     - `rst_n`, `clk`
     - 2
     - M4
     - y = 132.97 and 133.93
   * - west
     - `reg_clk`, `reg_rst_n`, `reg_req`, `reg_write`, `reg_addr`, `reg_wdata`, `reg_ack`, `reg_rdata`
     - 77
     - M4
     - y = 135.61 to 172.09

The positions across the west edge are those of run top-route-2 (to refresh). The east edge has no pins.

Lanes and register port
-----------------------

Lane l uses `lane_in_data[144l + 143 : 144l]` and `lane_out_data[120l + 119 : 120l]`, and bit l of each one-bit-per-lane port. A frame is four words on consecutive cycles and there is no backpressure. Every frame leaves exactly 18 cycles after it enters, and the outer decoder should use `lane_out_fail` to mark the frame's 480 information bits as uncorrected.

The host drives the register port with the four-phase handshake on `reg_clk`. It takes a snapshot, reads the counters and reads `STATUS` last. An access takes at most 10 `reg_clk` cycles from `reg_req` rising to `reg_ack` at 1 at the full clock rates, including the seven `clk` cycles in which each lane registers the address and the lane snapshots reach the register file along the tile rows, and the interface note allows 16. The host needs no wait between accesses beyond the handshake itself.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's registers that the port meets, not from the clock pin. The chip must therefore launch and capture the lane, register and scan signals with clock edges that reach its own registers at that mean arrival (see Clocks). The budgets assume a BUFx4_ASAP7_75t_L driving each input and 5 fF on each output, 5% early and late derates on cells and nets, and 25 ps of setup and 8 ps of hold uncertainty. The SDC files are `constraints/riesa_top/func.sdc` and `constraints/riesa_top/shift.sdc`.

.. list-table:: Port budgets, outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - func, max
     - func, min
     - shift, max and min
   * - `lane_in_*`
     - `clk`
     - 400 ps input delay
     - 0
     - 5 ns, 0
   * - `lane_out_*`
     - `clk`
     - 355 ps output delay
     - 0
     - 5 ns, 0
   * - `scan_in[70:0]`, `scan_out[70:0]`
     - `clk`
     - 444 ps
     - 0
     - 5 ns, 0
   * - `scan_in[71]`, `scan_out[71]`
     - `reg_clk`
     - 2.0 ns
     - 0
     - 5 ns, 0
   * - `scan_en`
     - `clk` and `reg_clk`
     - 444 ps and 2.0 ns
     - 0
     - held at 1
   * - `reg_req`, `reg_write`, `reg_addr`, `reg_wdata`, `reg_ack`, `reg_rdata`
     - `reg_clk`
     - 2.0 ns
     - 0
     - 5 ns, 0
   * - `rst_n`, `reg_rst_n`
     - asynchronous
     - 888 ps to the first synchronizer stage
     - no hold check
     - as func

In `func` the block holds `scan_en` at 0. The register port crosses into `clk` inside the block, so the chip sees only `reg_clk` timing on it.

Clocks
------

`clk` runs at up to 1.126 GHz (0.888 ns) and `reg_clk` at up to 250 MHz (4 ns), asynchronous to each other. In `shift` both are timed at 100 MHz. Both clocks must run whenever either reset is asserted and whenever the lanes carry traffic.

Each clock enters at one pin on the west edge and drives a tree of LVT buffers (BUFx4, BUFx8 and BUFx12 with a BUFx12 root) inside the block. The `clk` tree reaches the three bands and the clock pin of each tile, and each tile has its own tree behind that pin. `reg_clk` reaches only the register port's registers in the west band and chain 71. The chip delivers an ideal edge at each pin and sees the mean arrival below as the block's insertion delay.

.. list-table:: Clock arrival inside the block, func, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - `clk`, mean arrival at the port registers
     - 491.7 ps
     - not measured
     - not measured
     - release-1 (sign-off)
   * - `clk`, farthest port register from the mean
     - 31.9 ps
     - not measured
     - not measured
     - release-1 (sign-off)
   * - `clk`, arrival at the tile clock pins
     - 268.2 to 301.1 ps
     - not measured
     - 199.9 to 229.9 ps
     - release-2 (`make check-clock-top`)
   * - `clk`, inside a tile (the view's min and max clock tree path)
     - 201.8 to 240.3 ps
     - not measured
     - 136.2 to 162.6 ps
     - release-2
   * - `reg_clk`, mean arrival at the port registers
     - 68.0 ps
     - not measured
     - 40.5 ps
     - release-2 (`make check-clock-top`)

The sign-off allows each port register 5% of the period (44.4 ps for `clk`) from the mean, and run release-1 meets it with 31.9 ps.

Resets
------

`rst_n` and `reg_rst_n` are asynchronous, active low, and synchronized inside the block. They may come straight from the chip's reset controller, each within 888 ps of its pin to the first synchronizer stage. The block needs no order between them. We assert both at power-up with both clocks running and release them in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First frame after release
   * - `rst_n`
     - 8 `clk` cycles
     - word 0 may enter 8 `clk` cycles after `rst_n` rises
   * - `reg_rst_n`
     - 4 `reg_clk` cycles
     - a request may rise 4 `reg_clk` edges after `reg_rst_n` rises

Inside the block the synchronized core reset passes a root register and one register per lane to each tile, and the tile registers it once more. The lengths above cover that pipeline. A reset of either domain alone leaves the other running, as the interface note gives.

Scan
----

Every register is on a scan chain, and the block has 72 chains with their own `scan_in` and `scan_out` pins. The chains are stitched by location inside each tile and inside the top's bands, so their lengths come from the layout.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Length
     - Run
   * - 8t + c (t = 0 to 7, c = 0 to 7), chain c of the tile of lane t
     - tile registers, 7,399 in each tile
     - `clk`
     - 925, and 924 for chain 8t + 7
     - release-1
   * - 64 to 70
     - the top's `clk` registers, 5,315 in all
     - `clk`
     - 759 to 760
     - release-1
   * - 71
     - the register port's registers
     - `reg_clk`
     - 81
     - release-1

Chain 71 holds every `reg_clk` register, so no chain crosses between the clocks and none needs a lockup latch. Every scan cell (SDFH) inverts, so a chain of odd length presents its data inverted at `scan_out`. The chain file of each level (`scan_chains.txt` in the hand-off set) lists every register in shift order with the chain's length and polarity.

The shift procedure is the usual one:

* Hold `rst_n` and `reg_rst_n` high, so that no reset enters during the shift.
* Set `scan_en` to 1. Every clock gate of the block then passes its clock (its SE pin is driven by `scan_en`).
* Pulse `clk` and `reg_clk` at 100 MHz or slower, with `scan_in` driven ahead of each rising edge and `scan_out` sampled after it. Loading the longest chain takes 925 `clk` cycles, and chain 71 takes 81 `reg_clk` cycles.
* For capture, set `scan_en` to 0 and give the capture pulses on `clk` (and on `reg_clk` for chain 71), then set `scan_en` to 1 and shift out while the next pattern shifts in.

`scan_en` is timed against both clocks in `shift` (5 ns of budget at 100 MHz) and must be stable at 0 in functional operation.

Power
-----

The block has one supply, VDD, with its return VSS. Both enter through bumps of 20 um square pads at a 45 um pitch in both directions, alternating VDD and VSS in a checkerboard, so the nearest bumps of one rail are 63.6 um apart. The array is centred on the die, with 11 columns and 6 rows, 33 bumps a rail. Each bump lands on the M9 straps of its rail. The feed points that the sign-off uses are printed by `scripts/bump_sources.py` from the top's grid, nine points under each bump.

.. list-table:: Bump map, north at the top (centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - y, x
     - 25.9
     - 70.9
     - 115.9
     - 160.9
     - 205.9
     - 250.9
     - 295.9
     - 340.9
     - 385.9
     - 430.9
     - 475.9
   * - 245.88
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 200.88
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 155.88
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 110.88
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 65.88
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20.88
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The power below comes from two sources at TT (0.7 V). The sign-off's power check takes the testbench's `workload` run, which is the power virus. The gate-level run (`make traffic-power`, run traffic-4) simulates the final netlists of both levels with each traffic for 400 cycles of steady traffic and gives every instance its power. It reads 16.8% more than the sign-off for the same virus, in every unit, and is the figure that the package plan should take. The rail current is the power over the 0.7 V supply, and VDD and VSS carry the same current.

.. list-table:: Power at TT
   :header-rows: 1

   * - Load
     - Sign-off (release-5)
     - Gate level (traffic-4)
     - Current a rail, gate level
   * - one tile at the virus
     - 52.60 mW
     - 61.47 mW (10.1 mW of it in the clock tree)
     - 87.8 mA
   * - the top's own cells at the virus
     - not reported apart
     - 27.6 mW
     - 39.5 mA
   * - the block at the virus
     - 446.3 mW
     - 519.1 mW
     - 742 mA, 22.5 mA a bump
   * - the block at 1.25 times the virus
     - 557.9 mW
     - 648.9 mW
     - 927 mA
   * - the block with failing frames on every lane
     - not run
     - 383.2 mW
     - 547 mA
   * - the block with random words on every lane
     - not run
     - 397.7 mW
     - 568 mA
   * - one tile with converging frames
     - not run
     - 27.1 mW
     - 38.8 mA

Converging frames stop their engines early, so a tile in typical traffic draws about 44% of its virus power. The lane outputs and the clock tree still switch in every cycle.

IR drop
-------

The limit is 3% of the supply per rail at 1.25 times the virus power, from the bumps to every cell. Static drop is linear in current, so that is 2.4% at the virus power. We split it between the levels as below. The supply at the bumps is taken as ideal, so the drop in the package and the bumps is outside this budget and belongs to the chip.

.. list-table:: Static IR drop, TT supply, at 1.25 times the power
   :header-rows: 1

   * - Level
     - Share
     - On the sign-off's power
     - On the gate-level virus power (traffic-4)
     - Measures
   * - tile
     - 0.75%
     - 0.728% VDD, 0.558% VSS (release-6)
     - 0.874% VDD, 0.667% VSS
     - from the tile's M6 pins to its cells
   * - top
     - 2.25%
     - 1.996% VDD, 2.092% VSS (release-4)
     - 2.324% VDD, 2.435% VSS
     - from the bumps to the tile pins and the top's cells
   * - the block
     - 3%
     - 2.723% VDD, 2.650% VSS (release-4)
     - 3.197% VDD, 3.103% VSS
     - from the bumps to every cell, the top's and its tile's drop together

On the sign-off's power every level meets its share and the block meets 3%. On the gate-level power of the virus the block does not: the worst cells are the tiles' lane output drivers in the core's top row, in the tiles of column 2, where the tile's own drop at its last M6 pair adds to the top's. The block is therefore not signed off for IR, and the chip should not count on the 3% until a grid change at the tiles' top edge has been measured.

Hand-off views
--------------

`make views` builds both levels from a clean checkout and links the whole set into `build/views/`, one folder a level, with a SHA-256 sum of every file in `build/views/SHA256SUMS`. The top's GDS holds the eight tiles from the tile's own GDS, and the top is placed, routed and timed with the routed tile's abstract and Liberty views. `make views` refuses a top built with any other tile view.

.. list-table:: Hand-off set
   :header-rows: 1

   * - View
     - `build/views/riesa_top/`
     - `build/views/riesa_tile/`
   * - GDS
     - `riesa_top.gds`, with the eight tiles
     - `riesa_tile.gds`
   * - abstract
     - 
     - `riesa_tile.lef`
   * - DEF
     - `riesa_top.def`, the placed and routed top
     - 
   * - timing model
     - 
     - `riesa_tile_SS.lib`, `riesa_tile_FF.lib`, `riesa_tile_TT.lib`
   * - netlist
     - `riesa_top.v`, and `riesa_top.pg.v` with supplies
     - `riesa_tile.v`, and `riesa_tile.pg.v` with supplies
   * - parasitics
     - `riesa_top_SS.spef`, `riesa_top_FF.spef`, `riesa_top_TT.spef`
     - `riesa_tile_SS.spef`, `riesa_tile_FF.spef`, `riesa_tile_TT.spef`
   * - constraints
     - `riesa_top_func.sdc`, `riesa_top_shift.sdc`
     - `riesa_tile_func.sdc`, `riesa_tile_shift.sdc`
   * - scan chains
     - `riesa_top_scan_chains.txt`
     - `riesa_tile_scan_chains.txt`
   * - bump feed points
     - `riesa_top_bumps.toml`
     - 

The block has no timing model of its own. The chip times it from the top's netlist and SPEF with the tile's Liberty view for each tile, or flat with the tile's netlist and SPEF in each tile instance. The SDC files measure the mean clock arrival with `at_mean_arrival`, which they read from the sign-off's `sdc.tcl`, so a timing run of the chip needs that file too.

The tile's Liberty views are written at nominal delay, one corner a session. `make check-model-tile` compares each view with the tile's own timing from its final netlist and SPEF, pin by pin. On the views of run tile-route-2 the setup and hold of every input and the clock insertion agreed to 0.01 ps at SS and FF, and the check failed on the clock to output, for two reasons that the top's timing with the views does not see:

* The views hold one clock to output table a pin, the late one, so the top's hold check at a tile output takes a clock to output up to 17.6 ps later than the tile's earliest at SS (scan_out[4]) and 9.0 ps at FF. This is optimistic by more than the 8 ps hold uncertainty.
* The view puts the top's load at the output's driver inside the tile, so it leaves out the delay of that load through the tile's own wire. The late clock to output is short by up to 7.9 ps at SS and 9.5 ps at FF at `out_data[73]` with 5 fF outside.

The views also leave out the 5% derates inside the tile behind each setup and hold arc, since the top derates only its own cells and nets. We estimate that share as 5% of the data and clock delay inside the tile, up to 22 ps at a lane input and 84 ps at `scan_en` at SS. Flat timing (`make flat-timing`) covers all three, and the release is judged on it as well as on the views.

Not run, and estimates
----------------------

* Power in typical traffic, and any power corner but TT. The die's power and the rail currents are those of the virus.
* The scan shift simulation through every chain (`make scan-shift-tile`, `make scan-shift-top`) has no recorded run, so the procedure above is not yet shown on the netlists.
* Current density and electromigration in the grid and the bumps.
* The drop in the package and the bumps, which belongs to the chip.
* The top's timing with the tile's Liberty views in mode `shift`, and flat timing in `shift` on final netlists.
* The share of OCV that the tile views leave out is an estimate from nominal delays, not a derated run.
