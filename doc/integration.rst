Riesa-LDPC integration notes
============================

Riesa-LDPC is delivered as the hard block `riesa_top`, 501.77 x 266.76 um, with its eight tiles (`riesa_tile`, 114.48 um square) placed inside it. The block routes its signals on M1 to M7 and uses M8 and M9 for power only. Its supply comes from flip-chip bumps directly above it, and every signal pin lies on the die edge. This note gives what the chip needs to place the block, connect it, clock it, reset it, test it and feed it. The ports, registers and the behaviour of every signal are in the Riesa-LDPC interface note, and the derivation of the budgets is in the Riesa-LDPC plan.

A figure names the run that made it, as listed in the run table. Run release-7 built both levels with `make signoff` from a clean checkout. Its tile signed off (SIGNOFF PASS), and its top did not, since `clocks` failed on one leaf's slew and `electrical` stayed open on 155 crossing receivers. Run top-route-18 took release-7's placed top and tile through the current clock tree, route, ECO and finish stages, and that top gives SIGNOFF PASS. It is a trial database on release-7's placement and not a release. The top's figures come from top-route-18 and the tile's from release-7 unless a row names another run. A figure that was not measured again keeps its older run. Sizes, pin order, budgets and chain structure are set by the scripts and constraints and do not change with a rebuild.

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
     - `scan_in`, `scan_out` of chains 0 to 7 (lane 0)
     - 16
     - M4
     - y = 67.69 to 74.89
   * - west
     - `scan_en`, and `scan_in`, `scan_out` of chains 64 to 71 (the top's own)
     - 17
     - M4
     - y = 111.13 to 118.81
   * - west
     - `scan_in`, `scan_out` of chains 16 to 23, 32 to 39 and 48 to 55 (lanes 2, 4 and 6)
     - 48
     - M4
     - y = 120.11 to 131.39
   * - west
     - `rst_n`, `clk`
     - 2
     - M4
     - y = 132.97 and 133.93
   * - west
     - `scan_in`, `scan_out` of chains 24 to 31, 40 to 47 and 56 to 63 (lanes 3, 5 and 7)
     - 48
     - M4
     - y = 135.47 to 146.75
   * - west
     - `reg_clk`, `reg_rst_n`, `reg_req`, `reg_write`, `reg_addr`, `reg_wdata`, `reg_ack`, `reg_rdata`
     - 77
     - M4
     - y = 148.09 to 184.57
   * - west
     - `scan_in`, `scan_out` of chains 8 to 15 (lane 1)
     - 16
     - M4
     - y = 194.17 to 201.37

The positions are those of release-7's floorplan, which top-route-18 keeps. The scan pins of lanes 0 and 1 face their own tile's west pins, and those of lanes 2 to 7 lie either side of the row gap. The east edge has no pins.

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

In `func` the block holds `scan_en` at 0 and checks `scan_in[70:0]` and `scan_out[70:0]` for hold only, since their setup is closed in `shift`. The register port crosses into `clk` inside the block, so the chip sees only `reg_clk` timing on it.

Clocks
------

`clk` runs at up to 1.126 GHz (0.888 ns) and `reg_clk` at up to 250 MHz (4 ns), asynchronous to each other. In `shift` both are timed at 100 MHz. Both clocks must run whenever either reset is asserted and whenever the lanes carry traffic.

`clk` enters at the middle of the west edge and drives a fixed structure of BUFx12f buffers, no more than 90 um apart, which the flow builds before the tree builder runs:

* A trunk runs east from the pin along the gap between the tile rows and splits there as an H-tree, so that the branch point of every tile column (where the row gap meets the channel west of the column) lies behind the same wire and the same buffers.
* From each branch point a run of buffers goes down or up the channel to each of the column's tiles, with the same number of buffers for every tile, and ends in a buffer beside the tile's clock pin.
* One more buffer at each branch point starts the column's register branch. The top's registers are grouped by band and column into 23 taps (top-route-18), and each tap is a buffer run from its branch point to the middle of its registers.
* Each tap is delayed at its head with BUFx2 cells until its latest leaf reaches the mean tile pin arrival plus the middle of the tile's own tree from the tile's Liberty views (469.2 ps at SS in top-route-18). A top register is then clocked with the tile registers that it meets.
* The tree builder (LVT BUFx4, BUFx8 and BUFx12) works only below the taps and below the eight lane input clock gates.

The structure's nets keep twice the usual spacing on M4 to M7. Each tile has its own tree behind its clock pin. `reg_clk` has a tree of its own from the tree builder and reaches only the register port's registers in the west band, which form chain 71. The chip delivers an ideal edge at each pin and sees the mean arrival below as the block's insertion delay.

.. list-table:: Clock arrival inside the block, func, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - `clk`, mean arrival at the port registers
     - 483.5 ps
     - 373.4 ps
     - 310.4 ps
     - top-route-18 (sign-off)
   * - `clk`, farthest port register from the mean
     - 13.8 ps
     - 9.1 ps
     - 8.6 ps
     - top-route-18 (sign-off)
   * - `clk`, the top's 5,404 registers (late arrival)
     - 480.0 to 532.1 ps, mean 494.0 ps
     - not measured
     - 305.6 to 332.3 ps, mean 316.2 ps
     - top-route-18 (`make check-clock-top`)
   * - `clk`, arrival at the tile clock pins
     - 257.4 to 261.8 ps
     - not measured
     - 175.1 to 177.7 ps
     - top-route-18 (`make check-clock-top`)
   * - `clk`, inside a tile (the view's min and max clock tree path)
     - 207.9 to 243.8 ps
     - 162.4 to 192.6 ps
     - 137.5 to 164.4 ps
     - release-7
   * - `reg_clk`, mean arrival at the port registers
     - 65.9 ps
     - 49.2 ps
     - 39.5 ps
     - top-route-18 (sign-off)
   * - `reg_clk`, farthest port register from the mean
     - 1.1 ps
     - 1.1 ps
     - 1.1 ps
     - top-route-18 (sign-off)

The sign-off allows each port register 5% of the period from the mean (44.4 ps for `clk` and 200 ps for `reg_clk`), and top-route-18 meets it with 13.8 ps and 1.1 ps at SS.

The project's own clock check is stricter and still misses on top-route-18. The top's registers span 73.7 ps at SS against 44.4 ps, and one statistics register in the row gap arrives at 532.1 ps against the 530 ps bound. Every lane register lies within 44.4 ps of the tile registers that it meets, at SS and FF, and the registers behind each lane input clock gate lie within 7.9 to 9.8 ps of one another at SS. These misses stay inside the block, whose timing with propagated clocks passes at sign-off and flat.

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
     - 4 `reg_clk` cycles and 12 `clk` cycles, whichever is longer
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
     - release-7, top-route-18
   * - 64 to 70
     - the top's `clk` registers, 5,404 in all
     - `clk`
     - 772
     - release-7, top-route-18
   * - 71
     - the register port's registers
     - `reg_clk`
     - 81
     - release-7, top-route-18

Chain 71 holds every `reg_clk` register, so no chain crosses between the clocks and none needs a lockup latch. Every scan cell (SDFH) inverts, so a chain of odd length presents its data inverted at `scan_out`. The tile chains of 925 registers and chain 71 present their data inverted, and chains 8t + 7 and 64 to 70 do not. The chain file of each level (`scan_chains.txt` in the hand-off set) gives each chain's length and polarity and lists its registers in shift order, and the top's file names the tile chain behind each of chains 0 to 63.

The shift procedure is the usual one:

* Hold `rst_n` and `reg_rst_n` high, so that no reset enters during the shift.
* Set `scan_en` to 1. Every clock gate of the block then passes its clock (its SE pin is driven by `scan_en`).
* Pulse `clk` and `reg_clk` at 100 MHz or slower, with `scan_in` driven ahead of each rising edge and `scan_out` sampled after it. Loading the longest chain takes 925 `clk` cycles, and chain 71 takes 81 `reg_clk` cycles.
* For capture, set `scan_en` to 0 and give the capture pulses on `clk` (and on `reg_clk` for chain 71), then set `scan_en` to 1 and shift out while the next pattern shifts in.

`scan_en` is timed against both clocks in `shift` (5 ns of budget at 100 MHz) and must be stable at 0 in functional operation. Its hold into the reset registers of the west band is thin. Flat timing in `shift` gives +1.21 ps at SS there with the budget's minimum input delay of 0 (top-route-18), so the chip has no margin behind that minimum.

The shift simulation (`make scan-shift-tile` and `make scan-shift-top`, both part of `make signoff`) shifts a random sequence through every chain of the final netlists, in 989 cycles of 10 ns with `scan_en` at 1. Every chain showed its length and polarity in release-7 and in top-route-18.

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

The power below comes from two sources at TT (0.7 V). The sign-off's power check takes the testbench's `workload` run, which is the power virus, and counts each tile at its own run's figure. The gate-level run (`make traffic-power`, part of `make signoff`) simulates the final netlists of both levels for 400 cycles of steady traffic in each of four traffics and gives every instance its power. Under the virus it reads 16.8% more than the sign-off for the same tile (61.75 mW against 52.86 mW for tile 0, release-7), and it is the figure that the package plan should take. The gate-level figures come from release-7's netlists, whose top differs from top-route-18's in its clock tree, hold buffers and routing. The rail current is the power over the 0.7 V supply, and VDD and VSS carry the same current.

.. list-table:: Power at TT
   :header-rows: 1

   * - Load
     - Sign-off
     - Gate level (release-7)
     - Current a rail, gate level
   * - one tile at the virus
     - 52.86 mW (release-7)
     - 61.77 mW (11.4 mW of it in the clock network)
     - 88.2 mA
   * - the top's own cells at the virus
     - 23.25 mW (top-route-18)
     - 27.64 mW
     - 39.5 mA
   * - the block at the virus
     - 446.1 mW (top-route-18)
     - 521.5 mW
     - 745 mA, 22.6 mA a bump
   * - the block at 1.25 times the virus
     - 557.7 mW
     - 651.9 mW
     - 931 mA
   * - the block with failing frames on every lane
     - not run
     - 384.8 mW
     - 550 mA
   * - the block with random words on every lane
     - not run
     - 399.4 mW
     - 571 mA
   * - one tile with converging frames
     - not run
     - 27.27 mW
     - 39.0 mA
   * - the envelope of the four traffics
     - not run
     - 586.8 mW (69.88 mW a tile)
     - 838 mA

Converging frames stop their engines early, so a tile in typical traffic draws about 44% of its virus power. The lane outputs and the clock tree still switch in every cycle. The envelope takes every instance at the most that it draws in any traffic and in any copy of the tile. No traffic draws it as a whole, but it bounds every traffic at every instance, and the IR maps below take it.

IR drop
-------

The limit is 3% of the supply per rail at 1.25 times the power, from the bumps to every cell. Static drop is linear in current, so that is 2.4% at the virus power, which the sign-off's `ir` check measures. We split it between the levels as below. The project's own maps take 1.25 times the sign-off's power and 1.25 times the envelope of the four traffics' gate-level power, since no single traffic keeps both the message registers and the check trees at their most. The supply at the bumps is taken as ideal, so the drop in the package and the bumps is outside this budget and belongs to the chip.

.. list-table:: Static IR drop, TT supply, at 1.25 times the power
   :header-rows: 1

   * - Level
     - Share
     - On the sign-off's power
     - On the envelope of gate-level power
     - Measures
   * - tile
     - 0.75%
     - 0.306% VDD, 0.343% VSS
     - 0.394% VDD, 0.380% VSS
     - from the tile's M6 pins to its cells
   * - top
     - 2.25%
     - 2.005% VDD, 2.102% VSS
     - 2.640% VDD, 2.767% VSS
     - from the bumps to the tile pins and the top's cells
   * - the block
     - 3%
     - 2.311% VDD, 2.445% VSS
     - 3.034% VDD, 3.147% VSS
     - from the bumps to every cell, the top's and its tile's drop together

Every figure of the table comes from release-7. The sign-off's own `ir` check, at the workload power itself, reads 0.245% (VDD) and 0.274% (VSS) in the tile against 0.6% (release-7), and 1.577% and 1.558% at the top against 1.8% (top-route-18). Top-route-18 keeps release-7's floorplan and grid, and its maps at the envelope were not run.

On the sign-off's power every level meets its share and the block meets 3%. At the envelope the tile meets its share, but the top alone misses its 2.25% and the block misses 3% by 0.034% (VDD) and 0.147% (VSS). The worst cells lie in the tile of lane 5, on VDD in the tile's top row at (335.07, 252.57) um and on VSS at a clock buffer at (305.15, 179.40) um, where the tile's own drop adds to the top's drop at the tile's pins. About 70% of the top's own drop lies in the M8 and M9 mesh between the bumps, which is already at its widest straps (run tile-grid-1). The analyzer draws each tile's current at the middle of its M6 pins, which lengthens the path through the mesh. The block is therefore not signed off for IR at the envelope, and the chip should not count on 3% there until a change to the top's grid has been measured. The maps of each traffic alone were last run on release-5's netlists with the old tile grid (run traffic-4), where the virus gave 3.197% (VDD) and 3.103% (VSS) with the tiles.

Hand-off views
--------------

`make views` builds both levels from a clean checkout and links the whole set into `build/views/`, one folder a level, with a SHA-256 sum of every file in `build/views/SHA256SUMS`. The top's GDS holds the eight tiles from the tile's own GDS, and the top is placed, routed and timed with the routed tile's abstract and Liberty views. `make views` refuses a top built with any other tile view. No set made by `make views` holds a signed-off top yet. Release-7's set holds its own top, which failed sign-off, and the signed-off top of top-route-18 was built outside a release.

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

The tile's Liberty views are written at nominal delay, one corner a session. `make check-model-tile` compares each view with the tile's own timing from its final netlist and SPEF, pin by pin, against a bound of 5 ps. On the views of release-7 the setup and hold of every input and the clock insertion agree within 0.01 ps at SS and FF, and the check fails on the clock to output, which the top's timing with the views does not see:

* The views hold one clock to output a pin, so the top's hold check at a tile output takes a figure up to 15.87 ps later than the tile's earliest at SS (`scan_out[7]`, 294 arcs over 5 ps) and 8.37 ps at FF. This is optimistic by more than the 8 ps hold uncertainty, so the top's hold repair times the tiles' arcs with an early derate of 0.90 instead of 0.95.
* The views' late clock to output is short of the tile's by up to 5.45 ps at SS and 5.33 ps at FF (`out_data[119]` with the crossing's 60 fF), which is optimistic for the top's setup.

The views also leave out the 5% derates inside the tile behind each setup and hold arc, since the top derates only its own cells and nets. On the views of the first pass (run tile-route-2) we estimated that share as 5% of the data and clock delay inside the tile, up to 22 ps at a lane input and 84 ps at `scan_en` at SS. Flat timing (`make flat-timing`, part of `make signoff`) covers all three, and the release is judged on it as well as on the views. On top-route-18 it passes in both modes at SS and FF:

.. list-table:: Worst slack of the top, flat and with the tile views
   :header-rows: 1

   * - Mode and check
     - Flat
     - With the tile views
   * - func, setup at SS
     - +27.19 ps
     - +31.95 ps
   * - func, hold at SS
     - +21.51 ps
     - +23.05 ps
   * - func, hold at FF
     - +5.79 ps
     - +5.79 ps
   * - shift, hold at SS
     - +1.21 ps
     - +23.05 ps
   * - shift, hold at FF
     - +5.79 ps
     - +5.79 ps

The chip should therefore time the block flat, or keep at least the differences above as margin when it uses the views.

Not run, and estimates
----------------------

* A release. Neither level has been through `signoff run --release`, and the signed-off top (top-route-18) is a trial database on release-7's placement, not a `make signoff` from a clean checkout.
* Power with converging frames on every lane, and any power corner but TT. Typical traffic is measured only on the converging lanes of a mixed traffic.
* The IR maps at the traffic envelope on top-route-18's top. Release-7's top has the same floorplan and grid.
* The `clk` arrival at the tile pins and at the top's registers at TT, since the own clock check runs at SS and FF.
* Capture in the scan simulation. It holds `scan_en` at 1 throughout and drives both clocks from one 100 MHz source, so the capture step of the procedure is not shown on the netlists.
* Current density and electromigration in the grid and the bumps.
* The drop in the package and the bumps, which belongs to the chip.
* The share of OCV that the tile views leave out is an estimate from nominal delays on the first pass's views. Flat timing measures the whole effect on each build.
