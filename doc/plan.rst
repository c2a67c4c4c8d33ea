Riesa-LDPC plan
===============

Riesa-LDPC is the hard-decision inner LDPC decoder of an 800G optical module DSP. It decodes eight lanes in eight identical tiles, hardened once and placed eight times, under a top level that holds the lane pipeline registers, the per-lane counters and a register port. The process is ASAP7 and the core clock is 1.125 GHz at SS (0.63 V, 100 C) with 5% OCV. The planned size is about 228,000 placed cells, 27,000 in each tile and 12,000 at the top, with no macros. The ports and registers are specified in the Riesa-LDPC interface note.

Code
----

The code is quasi-cyclic. Its parity-check matrix H is a 3 x 18 array of 32 x 32 circulant permutation matrices, all 54 present, so N = 576, there are 96 checks, every variable has degree 3 and every check degree 18, and H has 1,728 ones (edges). Check 32r + i meets variable 32c + ((i + s(r, c)) mod 32). The shifts s(r, c) are frozen:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - 0
     - 4
     - 6
     - 6
     - 7
     - 10
     - 17
     - 1
     - 21
     - 2
     - 19
     - 2
     - 4
     - 31
     - 2
     - 18
     - 21
     - 4
     - 11
   * - 1
     - 16
     - 22
     - 13
     - 9
     - 18
     - 0
     - 4
     - 25
     - 31
     - 18
     - 3
     - 31
     - 23
     - 0
     - 0
     - 27
     - 17
     - 21
   * - 2
     - 22
     - 20
     - 14
     - 30
     - 11
     - 27
     - 13
     - 6
     - 2
     - 0
     - 23
     - 31
     - 8
     - 5
     - 23
     - 23
     - 1
     - 18

The table comes from `model/shift_search.py` with its fixed seed, which also writes `rtl/riesa_code_pkg.sv` and `model/code_table.json`. The search draws each row column by column among the shifts that keep the 18 shift differences of every pair of rows distinct modulo 32, which is the condition for H to have no four-cycle. It then requires rank 94 for H and for its parity part (block columns 15 to 17). Each block row of H sums to the all-ones vector, so 94 is the largest rank possible, and the code has 576 - 94 = 482 dimensions. The search rejects a table with a four-cycle (`tests/cases/shifts_four_cycle.json`).

The information set is bits 0 to 479 plus the two parity positions 543 and 575, which are the parity columns that Gaussian elimination leaves without a pivot. The model's encoder sets these two bits to 0 and solves the other 94 parity bits. The decoder never encodes and does not use the two known bits, so a transmitter that follows this encoder rule gets 480 information bits per frame.

Decoding
--------

Decoding is flooding Gallager-B with one bit per edge.

* At the load, every check-to-variable message C(c, v) is set to the channel bit ch(v), so the first variable-to-check message is the channel bit.
* Iteration k writes C(k). The variable-to-check message V(v, c) is the majority of ch(v) and the messages of v's other two checks. The check returns C(c, v) as the parity of the other seventeen incoming messages, formed as the check's total parity XOR V(v, c).
* The decision X(v) is the majority of ch(v) and the three check messages, with a 2-2 tie going to ch(v). So X(v) is the OR of the three messages when ch(v) is 1 and their AND when it is 0.
* X(k) and the syndrome S(k) = H X(k) are formed from C(k). X(0) is the channel word.
* The frame stops at the first k from 0 to 6 with S(k) = 0. If S(6) is not zero the frame fails, and its output is X(6).

The reference model (`model/riesa_model.py`) gives C(k), X(k) and S(k) for every iteration, and the RTL matches it iteration by iteration.

Tile units and pipeline
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - input register
     - `u_input_register`
     - registers `in_*` at the tile's south edge
   * - input assembly
     - `u_input_assembly`
     - holds words 0 to 2 of a frame, while word 3 goes straight to the engine
   * - iteration engine
     - `g_engine[e].u_engine`
     - channel bits and one message bit per edge, one full iteration per cycle
   * - syndrome unit
     - `g_engine[e].u_syndrome`
     - decision and syndrome registers, run control and stop
   * - correction counter
     - `g_engine[e].u_correction`
     - pipelined population count of X XOR ch at the output slot
   * - output buffer
     - `u_output_buffer`
     - 480 information bits, fail flag and iteration count, released as four 120-bit words
   * - control
     - `u_control`
     - framing, engine rotation, valid pipeline

The tile is built with ENGINES = 2, so the iteration limit is 6 and each engine takes every second frame. The engine is chosen, and the rotation advances, only when word 3 of a complete frame is accepted, so an engine is loaded at most every eight cycles, whatever the aborted traffic.

The pipeline below counts edges from the edge at which the top captures word 0 from `lane_in_data` (edge 1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
   * - top lane input register captures word 0
     - 1
   * - tile input register captures word 0 (word 3 at 5)
     - 2
   * - engine load with word 3 and the assembled words 0 to 2 (L)
     - 6
   * - iterations 1 to 6 write C(1) to C(6)
     - 7 to 12
   * - X(6) and S(6) registered
     - 13
   * - output buffer load, word 0 on `out_data`
     - 14 (word 3 at 17)
   * - top lane output register, word 3 on `lane_out_data`
     - 15 (word 3 at 18)

The latency is therefore 18 cycles against the specification's 19 (23 with three engines). It is the same whether the engine stopped early or not, because the output buffer loads at the fixed slot L + 8. With two engines an engine is reloaded at L + 8, the same edge at which the output buffer and the correction counter read its X and channel bits.

Run control and stop
~~~~~~~~~~~~~~~~~~~~

Each engine has a reset run flag, a syndrome-valid flag and a count of the X and S now held.

* The load sets the run flag, opens every clock gate of the engine for that edge, clears syndrome-valid and zeroes the count. Syndrome-valid is set one edge later with X(0) and S(0).
* The engine stops when run, syndrome-valid and either S = 0 or count = 6 hold. The run flag clears at the next edge, and the X and S gates are closed from that edge, because their enable is load OR (run AND NOT stop). The fail flag is S not zero and the iteration count is the count at the stop.
* The message registers follow one cycle later through a registered, replicated copy of the run flag, because the one extra update of C is never used. This keeps the 96-bit OR of S away from the 1,728 message gates.
* No gate enable depends on S alone, so a stale zero syndrome can never hold an engine, and reset clears the run flag.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - lane input registers
     - `g_lane[l].u_lane_input`
     - one register stage per lane in the south band (8 x 146)
   * - lane output registers
     - `g_lane[l].u_lane_output`
     - one register stage per lane in the north band (8 x 123)
   * - tiles
     - `g_lane[l].u_tile`
     - `riesa_tile`, one per lane
   * - lane statistics
     - `g_lane[l].u_statistics`
     - beside the tile's north edge: one register stage for the tile's statistics bundle, the snapshot request register, the corrected-bits, failed-frames and iterations counters (48-bit, saturating) with their snapshots, the lane's access address register, its read word register and one stage of the snapshot read chain
   * - register file
     - `u_register_file`
     - the register map on the `clk` side
   * - register bridge
     - `u_register_bridge`
     - the four-phase port on `reg_clk` and its level handshake with `clk`
   * - reset control
     - `u_reset_control`
     - a synchronizer per reset and a pipelined reset tree to the tiles

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - `clk`
     - 0.888 ns (1.126 GHz, slightly faster than the specified 1.125 GHz)
     - 10 ns
   * - `reg_clk`
     - 4.0 ns, asynchronous to `clk`
     - 10 ns

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% derates on cells and nets. `scan_en` is held at 0 by case analysis in `func` and at 1 in `shift`.

The register port crosses by a level handshake. The request level is synchronized into `clk`, the `clk` side captures the held address, write flag and write data and performs the access, and its acknowledge level is synchronized back. Address and data are stable while the handshake is open. The `clk` side captures them at the edge after the synchronizer's second stage rises, which is at least one `clk` period after the first stage could have sampled the request level that was launched with them. So the held signals are bounded by `set_max_delay` of one `clk` period (0.888 ns) with `set_false_path -hold`, and the read data back into `reg_clk` by the same bound, which is far below the two `reg_clk` periods of the acknowledge synchronizer. A bound of one `reg_clk` period (4 ns) would pass timing and still let the `clk` side use the previous address. The crossings carry no clock group.

The `clk` side performs the access seven cycles after it captures the fields. The lane snapshots reach the register file through two read chains of 32 bits, one along each tile row, each with one register stage per column. In the cycle after the capture every lane registers the captured address beside its tile, in the next it registers its word for that address, or 0, and each stage ORs its lane's word into the chain coming from the east, so the word of the east column reaches the register file after six edges and is sampled on the seventh. The address register beside each lane was added after run release-1, where the address ran about 450 um from the west band and was then decoded in the same cycle (setup -3.4 ps at SS into lane 5's word). A write of `CONTROL` bit 0 raises the snapshot request one edge after the access, every lane registers it once more and copies its counters on the following edge, and the register file moves the status bits on that same edge. The register file and the lane statistics take their resets from leaves of the same depth in the reset tree, so neither leaves reset before the other. The six extra cycles delay `reg_ack` by 5.3 ns, which is one or two `reg_clk` cycles depending on the phase (we bound the whole access at 10 cycles from `reg_req` rising, one more than before the address register), well inside the 16 `reg_clk` cycles that the interface note allows. The counters are one register stage from their tile's pins, so a frame reaches them two cycles sooner than through the three-stage relay that fed a west band, and the bench's windows for the counts around a snapshot hold either way.

Resets
------

`rst_n` and `reg_rst_n` are asynchronous and each is synchronized in its own domain by `sync_2ff`. Every register uses a synchronous reset, because the ASAP7 scan registers have no reset pin, and only control registers are reset. The synchronized core reset passes through a root register and one register per lane to the tile's `rst` pin, which the tile registers once more. The minimum lengths (8 `clk` cycles for `rst_n`, and for `reg_rst_n` 4 `reg_clk` cycles and 12 `clk` cycles, whichever is longer), what each reset does alone and the outcome of each reset meeting an open access are given in the interface note. An access is accepted when the `clk` side performs it, which it never does in reset, and the `STATUS` bits tell the host that a core reset fell between two snapshots.

The `clk` side runs a captured access through its seven stages whatever the request does afterwards, so `reg_rst_n` must keep the request low for about eight `clk` cycles (seven stages and a synchronizer edge) before a new request arrives, and a reset of 12 `clk` cycles leaves at least nine after a synchronizer that resolves late has taken up to one `reg_clk` cycle, at most a quarter of the reset, off that time.

Scan and clock gating
---------------------

Every register is scanned. Synthesis maps the registers to DFFHQN cells, and the project's scan script swaps them to SDFH cells (ASAP7 has no scan replacement that works in OpenROAD) and stitches the chains by location after global placement. SDFH has only an inverted output, so a chain inverts at every stage. Each tile has eight balanced chains. The top has its own chains, with the `reg_clk` registers on a chain of their own so that no lockup latch is needed. Every clock gate is the `clock_gate` wrapper around an ICG cell whose SE pin is driven by `scan_en`.

The engines gate their message registers by block column, their channel registers by the load and their decision and syndrome registers by load OR (run AND NOT stop). The input assembly, output buffer and correction counter are gated by their own valids.

Clock tree
----------

The tile tree is built on M5 wire estimates from SLVT BUFx4, BUFx8 and BUFx12 buffers with a BUFx12 root, in clusters of 16 registers within 20 um. Each of the 124 clock gates is moved to the centre of its registers and takes the SLVT flavour before the tree is built. The tree's few hundred cells add about one point to the SLVT share, and they took the insertion at SS from 296 ps in LVT (run tile-route-2) to 266.7 ps (run tile-route-3). The stock builder balances the gated branches against the free ones only coarsely (89 ps of register spread at SS), so a balancing step puts buffers in front of the early gates and early free leaves until the spread at SS is about 30 ps. The SDC is then read again with the tree built, and setup at SS and hold at FF are repaired with both corners loaded.

We judge the tree with extracted parasitics in mode `func` at SS and FF, without derates, by the arrival of the rising edge at every register clock pin. Insertion is the late arrival. Skew is the latest late arrival less the earliest early one.

Even without derates the early arrival is not the late one. The kit gives each input pin a capacitance range, and the timer takes the low end for early arrivals, which puts them about 4.5% ahead of the late ones over the whole path (21 to 23 ps at the top's 480 to 500 ps at SS, `scripts/clock_tree.tcl` on run top-route-18). Between two registers the timer removes the part of that difference that lies on their shared path, as clock reconvergence pessimism.

* The skew over all registers of a clock is at most 5% of its period (44 ps for `clk`, 200 ps for `reg_clk`). Port budgets count from the mean arrival, and the sign-off allows a port register 5% of the period from it, so holding every register of the clock to the same spread keeps each one inside that window.
* The skew among the registers behind one clock gate is at most 25 ps, the setup uncertainty, because such a group shares a gate and a local tree. The early and late difference at the gate's output is taken off, since every pair of the group shares at least the path to that point.
* The insertion delay is at most 250 ps in the tile. The 5% early and late derates cost about 10% of the clock path that launch and capture do not share, and 250 ps keeps that cost within the 25 ps setup uncertainty.
* At the top the limit is 530 ps, for the top's own registers and for the tile registers (the clock pin's arrival plus the tile view's latest clock tree path). This is the tile's 250 ps plus the top's trunk of at most 280 ps (below).
* Each lane's input and output registers and its tile's registers lie within 5% of the period (44 ps) of one another, the tile registers taken as the clock pin's arrival plus the tile view's minimum and maximum clock tree path.

`scripts/check_clock.py` measures these figures. The routed tile (run tile-route-3) has 38.9 ps of skew at SS, and still misses the insertion bound with 266.7 ps at SS. The tree splits at the clock port itself (the root buffer and a balancing branch), so no part of it is shared by every pair of registers, and the bound on the unshared path is a bound on the whole insertion.

Top clock tree
~~~~~~~~~~~~~~

The top builds its `clk` tree as a fixed structure and leaves only the local trees to the tree builder. `clk` enters at the middle of the west edge. A trunk of equal buffers runs east along the gap between the tile rows to the middle of the four columns and splits there as an H-tree, so that every column's branch point, where the gap meets the channel west of the column, lies behind the same wire and the same buffers. At each branch point a run of buffers per tile goes down or up the channel, with the same number of buffers for every tile, and ends in a buffer beside the tile's clock pin, and one more buffer starts the column's register branch. Trunk and tile buffers are BUFx12f, no more than 90 um apart.

The buffer beside the pin gives the pin a sharp edge on a few um of wire, which is what the tile's view assumes, and makes the channel wire a net between two buffers, which the router keeps on the clock layers. The structure's nets between buffers keep twice the usual spacing on M4 to M7. The kit's routing layers take only rectangles on their grid, so the rule leaves the width alone. In run release-4 each tile pin hung on 65 um of M3 from its branch buffer (83 to 140 ps of slew at the pin), and two trunk nets of equal length in the row gap differed by 20 ps once routed, so the tile pins spread over 43 ps against 3 ps at placement.

The top's registers are grouped by where they stand: the south band, the row gap and the north band by column, the channels by column and side of the gap, and the west band (register file, bridge and reset control) in slices fed from the first column's branch point. A group longer than 64 um is cut into equal pieces, which gives 23 taps. Each tap is a buffer run from its branch point to the middle of its registers. The tree builder builds only below the taps, below the eight lane input clock gates and on `reg_clk`, which keeps its own tree.

A top register must be clocked when the tile registers that it meets are, which is the tile pin's arrival plus the tile's own tree. The tree builder ignores `set_clock_latency` on pins, so the delay is built in cells. The flow reads the tile's earliest and latest clock tree path from the tile's Liberty views and aims every top register at the mean tile pin arrival plus the middle of the two (251.7 ps at SS and 155.0 ps at FF with the current views). It delays each tap at its head with BUFx2 until the tap's latest leaf reaches the aim at SS, trims the last three delay buffers by cell, and puts buffers in front of leaves that are still early, such as the free lane input registers beside the gated ones. The figures at FF follow from those at SS and are checked, not tuned.

Targets
^^^^^^^

The skew bar is 5% of the period (44.4 ps) at every corner. The tile's own tree spans L_min to L_max (231.4 to 272.1 ps at SS, 140.4 to 169.5 ps at FF), so a top register that meets a tile whose pin sees the clock at p must lie between p + L_max - 44.4 and p + L_min + 44.4. This is the aim plus or minus 24.1 ps at SS and 29.9 ps at FF. A new tile view moves the aim and the window, and the flow follows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Reason
   * - Tile pin arrival spread
     - 5 ps at SS and FF
     - The H-tree gives every pin the same path. Only the 3 um between the two rows' pin offsets and legalization remain, and the spread comes off the window above.
   * - Tile pin arrival
     - 280 ps at SS
     - The farthest pin is about 450 um of trunk from the west pin. Eight BUFx12f stages of about 35 ps cover it (276 ps at placement in run top-cts-2).
   * - Insertion
     - 530 ps at SS
     - For the top's registers and for the tile registers (pin arrival plus the tile view's latest clock tree path). This is the tile's 250 ps on top of the 280 ps trunk, which every lane register shares with its tile up to the column's branch point.
   * - Top `clk` registers
     - 44.4 ps spread
     - Port budgets count from the mean arrival, and the sign-off allows each port register 5% of the period from it. Holding all registers of the clock to that spread keeps every one inside.
   * - Top register against the tile registers it meets
     - 44.4 ps flat skew at SS and FF
     - The window above, for every register whose path reaches a tile pin through logic (lane input and output registers, reset tree, lane statistics and scan chain ends). `scripts/check_clock.py` judges the lane input and output registers against the tile registers behind the `in_*` and the `out_*` pins, which the tile's own timing gives, and not against the whole tile tree.

Note that the derates still cost about 10% of the clock path that two registers do not share. Past the column's branch point a lane register and its tile share nothing, about 320 ps at SS on each side, so these paths carry about 32 ps of derate cost beyond the 25 ps setup uncertainty. Paths that meet only at the root, such as the snapshot request from the register file to the lanes, carry about 50 ps.

Results at placement
^^^^^^^^^^^^^^^^^^^^

Run top-cts-1 built the tree on the placed top of run top-route-2 with the routed tile's views, and measured it at placement with `estimate_parasitics -placement`, at nominal delay. It used 56 structure buffers, 171 delay buffers (16.4 ps each at SS) and 44 buffers in front of early leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Bar
   * - Tile pin arrival
     - 254.2 to 258.3
     - 186.7 to 190.5
     - 280 at SS
   * - Tile pin spread
     - 4.1
     - 3.8
     - 5
   * - Top `clk` registers
     - 499.2 to 517.5
     - 317.5 to 341.5
     -
   * - Their spread
     - 18.3
     - 24.0
     - 44.4
   * - Port registers against the mean
     - -7.8 to 5.5
     - -8.0 to 9.3
     - 44.4
   * - Worst top register against its tile
     - 40.7
     - 40.1
     - 44.4
   * - Latest tile register
     - 530.4
     - 360.0
     - 530 at SS

At SS every top register lies inside its tile's window, so the worst skew is the tile's own 40.7 ps. The latest tile register misses the insertion bar by 0.4 ps only because the tile's tree is 272.1 ps, over its own 250 ps bar.

Hold follows from the same figures. In top-cts-1 the register-to-register paths had 10 hold misses at SS and 46 at FF before repair (worst -20.7 ps at FF), and `repair_timing -hold` with the 15 ps margin needed 712 buffers for them. The lane and scan input ports are another matter. Their minimum input delay of 0 counts from the register nearest the mean, whose early arrival the derates pull about 25 ps earlier while they push the capturing register's late arrival 25 ps later, and the two paths share no clock buffer. So about 1,200 input registers miss hold by up to 76 ps at SS, whatever the skew.

Results after routing
^^^^^^^^^^^^^^^^^^^^^

Routing moved the first form of the structure away from these figures (run release-4): the tile pins spread over 42.6 ps at SS and the lane registers lay up to 87.1 ps from their tile's registers. The second form (buffer beside each pin, 90 um spacing, double spacing on the structure's nets) held them in run release-5, measured by `scripts/check_clock.py` on the extracted route database before the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Bar
   * - Tile pin arrival
     - 254.0 to 257.1
     - 172.2 to 175.7
     - 280 at SS
   * - Latest tile register
     - 505.3
     - 345.1
     - 530 at SS
   * - Skew over the top's `clk` registers
     - 80.6
     - 40.7
     - 44.4
   * - Lane registers against their tile's registers
     - 56.0 to 63.4
     - 52.3 to 58.3
     - 44.4

The tile's own tree spans 46 ps at SS (its registers at the pin plus 202.2 to 248.2 ps), so a lane register can meet every register of its tile within 44.4 ps only if the tile's spread shrinks. The lane skew figure above compares each lane register with all of its tile's registers, not only those that it meets.

The check now takes the tile registers that each lane register meets from the tile's own timing (its final netlist and parasitics, with the constraints that wrote its views): the 146 registers behind the `in_*` pins at the pin plus about 194 to 221 ps at SS, and the 123 behind the `out_*` pins at the pin plus about 199 to 239 ps. Run again on the release-5 databases, the lane input registers pass (37.4 to 43.5 ps at SS, 35.5 to 37.4 ps at FF) and the lane output registers miss (47.6 to 55.2 ps at SS, 41.1 to 48.4 ps at FF). The north band's taps were on the aim at placement (lane output registers 492.5 to 528.5 ps with the aim at 501 ps) and came out about 15 ps earlier than the tile registers that feed them once routed, since the top's long clock paths shrink more than the tile pins' under the routed wires (the tile pins by 20 ps, the lane output registers by about 43 ps). The tree was balanced on M5 wire estimates at the usual spacing (19.3 ohm and 0.172 fF a um), while the structure's double-spaced nets extract at about 21 ohm and 0.107 fF a um (`make clock-wire-rc` on release-7). The tree stage now times its clock wires at the extracted figures once the tree is built. On release-7's tree that takes the spread of the taps' estimate errors, against the routed top and the tile pins, from 33.5 ps to 19.1 ps, and at the tree stage the lane input and output registers then lie at 464.1 to 474.5 ps against a target of 469.2 ps (run top-cts-3). Routed (run top-route-18), every lane register then lies within 44.4 ps of the tile registers that it meets at SS and FF (lane outputs 38.4 to 44.1 ps at SS, against 46.6 to 54.2 ps with the M5 estimate in run top-route-17). The row gap's taps still come out up to 14 ps late, since the tree builder's own short nets are more resistive than the structure's, and the latest of them misses the 530 ps insertion bar by 2.1 ps.

The tree builder can also leave a leaf buffer away from its registers (58.9 um in release-7, whose ten registers then saw 84.4 ps of clock slew at TT against 60 ps). A leaf buffer farther than the cluster diameter from its registers' box is moved to their centre before the balance.

Tile floorplan
--------------

The tile is square. Utilization is the placed cells, taps included, over the core area, and it sets the outline. The frozen netlist placed 6,839 um2 of cells and taps (run tile-route-2), which at 54% needs a core of 12,665 um2, 112.5 um on a side. On the 2.16 um grid (8 rows, 40 sites and 45 tracks of M4 and M5, so that the tile drops onto the top's grids) the core is 112.32 um and the die, with a 1.08 um margin, 114.48 um square (13,106 um2, within the 13,160 um2 goal). The clock tree, hold and repair cells added after placement raise the final density by a few points, and `scripts/check_floorplan.py` reports that figure beside the placed utilization without holding it to the target.

The register mapping that stores the RTL's value in the flop (an inverter after the DFFHQN output, not before its input) added 1.5% of cell area at synthesis. The outline was kept, so the placed tile sits about one point above 54%, inside the check's tolerance of 2 points.

Most wires in a tile run between the engines and the frame buffers, so the buffers sit in a spine across the middle. Engine 0 fills the south half and engine 1 the north half, each a full-width band about 112 x 50 um, with its syndrome unit and correction counter at its centre. Every check reaches one variable in each of the 18 block columns, so the block columns are spread across the band's width and the check wiring runs mostly east to west on M2, M4 and M6, which give more track than the vertical M3 and M5. Only the 146 input bits cross engine 0 and only the output word and statistics (about 140 bits) cross engine 1 to the north pins. `in_*` pins lie on the south edge, `out_*` and `stat_*` on the north edge, and `clk`, `rst` and `scan_*` on the west edge at the spine. Signals route on M1 to M6, and the power pins are the M6 straps.

Top floorplan
-------------

The top is a rectangle with the tiles in two rows of four, all in the same orientation. Lane 2j is the south tile of column j and lane 2j + 1 the north tile. The channels are 10 um between tiles in a row and 12 um between the rows. The lane input registers sit in a south band, the lane output registers in a north band, and the register bridge, register file and reset synchronizers in a west band, every band at most 12 um wide. Each lane's statistics stand at its tile's north edge, where the `stat_*` pins are: those of the south tiles in the row gap, which is a band of its own, and those of the north tiles in the north band. The west band runs the full height of the core and takes the two west corners.

The counters and snapshots stood in the west band until run top-route-4. There the snapshot request fanned out over 265 um of band to 2,352 registers, the 1,155 nets of the snapshot buses ran along the band, and about 620 nets crossed it, so global route detoured the band's north to south nets to 116 to 140 fF and setup read -4.6 ns. Beside their tiles the counters take the 16 bits of their tile's bundle over a few um. Only the snapshot request (one net to eight registers), the 8-bit access address and the two 32-bit read chains run the length of the die, along the row gap and the north band, and each chain stage spans one column (124 um). Each tile keeps a row-free halo of 1.08 um on its south and north sides and 0.432 um on its east and west sides, where its pins are on M4 and need no more. The scan ports of lanes 0 and 1 face their own tile's west pins, those of lanes 2 to 7 sit either side of the row gap, and the register port lies above them.

* Width: west band 12 um, four tiles of 114.48 um and three channels of 10 um give 499.9 um, about 502 um with the core margin.
* Height: south band 12 um, two tiles of 114.48 um, the 12 um row gap and the north band 12 um give 265.0 um, about 267 um with the core margin.

With the frozen tile and every band and channel at its 12 um maximum, the die is at most 12 + 4 x 114.72 + 3 x 12 + 2.16 = 509.0 um wide and 12 + 2 x 114.72 + 12 + 12 + 2.16 = 267.6 um high, taking the tile at its 13,160 um2 goal (114.72 um). That gives the top's goal of 136,200 um2. The built die is 501.77 x 266.76 um (133,852 um2), with 9.94 um channels between the tiles of a row and a 12.00 um row gap.

Lane input pins lie on the south edge under their column and output pins on the north edge above it. North-row inputs and south-row outputs cross the other tile on M7, which runs vertically, without repeaters. Extraction of the routed top gives a crossing about 2.8 kohm and 60 fF, most of it coupling to the neighbouring crossings (run release-1), so its wire alone adds about 85 ps and its slew depends on the driver. A crossing still fits in one cycle. Left to the global router, which counts M7 over a tile at about a third of its tracks, many crossings climb a channel on M3 and M5 instead, with up to 635 ps of slew at the north band (release-7). The route stage therefore guides every crossing over the other tile on M7 and keeps the detailed router off the M7 track beside each supply strap, which the spacing table forbids for a long wire (run top-route-17). The top's lane input registers drive the north-row inputs with their x4 flavour. The tile drives its own lane outputs, so the tile's constraints load `out_valid`, `out_sof`, `out_fail` and `out_data` with the crossing's 60 fF and hold their transition to 100 ps, since the crossing's own RC of about 170 ps adds its slew before the north band. Each lane output's port buffer stands at its pin and is a BUFx12f, about 66 ps into 60 fF at SS. Every tile is sized for the south row. With the first estimate of 5 fF the tiles' drivers gave slews up to 718 ps at the north band at SS (run release-1). The top routes to M7, and M8 and M9 carry only power.

Power and IR drop
-----------------

Supply enters from flip-chip bumps at a 45 um pitch over the whole die, alternating VDD and VSS in a checkerboard, so bumps of one rail are 63.6 um apart. M8 (horizontal) and M9 (vertical) carry only power and form a wide mesh sized for the bump spacing. M7 straps drop it onto the tiles' M6 straps and the top's own rows. Each tile has M1 and M2 rails under M6 straps at the stock 5.4 um pitch and M5 straps at half of it, 2.7 um. The lane output drivers in the tile's top row draw their current along the rails to the nearest M5 pair, and at the stock pitch they set the tile's worst drop (0.938% VDD at 1.25 times the traffic envelope, run tile-grid-1). At 2.7 um the same layout reads 0.394%, while M5 was about a fifth full at the global route, so the denser M5 costs little track.

The limit is 3% per rail at 1.25 times the power-virus power. Static drop is linear in current, so this is 2.4% at the virus power, which is what the sign-off measures. We share it as 0.6% inside the tile (from its M6 pins to the cells) and 1.8% at the top (from the bumps to the tile pins and the top's cells). The first estimate was 15 to 20 mW per tile at the typical corner, and the first split was 0.8% and 1.6%. The routed tile then drew 45.3 mW at TT on the virus workload (sign-off power on run tile-route-2), so the die draws about 0.4 W. At that power the tile measured 0.42% (VDD) and 0.45% (VSS) and the top 2.24% and 2.18%, two thirds of it in the M8 and M9 mesh between the bumps. The split was moved to 0.6% and 1.8% with the sum held at 2.4%. The tile keeps a quarter of its share spare for the hot-spot straps over the engines, and the top must lose a fifth of its drop in its grid.

Power virus
~~~~~~~~~~~

The virus is the testbench's `workload` run. All eight lanes get back-to-back frames that never converge, so every engine runs the load and six iterations in every eight cycles, which is the highest duty the pipeline allows. The duty alone does not fix the activity, because a frame that never converges can still leave most messages steady, and the lane path toggles with the words that it carries whatever the engines do. The virus frames are therefore specified as data.

Any channel word y whose syndrome H y is all ones keeps the engines fully busy. At the load every message is the channel bit, so every variable sends its channel bit on, every check sees a parity of 1 and C(1) is the complement of y on every edge. The complement has syndrome all ones as well, because every check has 18 variables, so the next iteration brings back y. From the load on, all 1,728 messages and all 576 decisions therefore toggle in every iteration, every syndrome bit stays 1, and the decisions after the sixth iteration equal the channel word.

Frame n of the virus is (a(n), ~a(n), a(n), ~a(n)) over the four 144-bit input words, so every word of a frame is the complement of the word before. The words a with H (a, ~a, a, ~a) all ones are the solutions of 96 equations in 144 unknowns of rank 93, and the model draws a(n) among them with a fixed seed, one for each of the 256 records. Successive lane words then differ in 87.6% of their bits (all of them within a frame and half across a frame boundary), against about 50% for random data. The input assembly, the output buffer and an engine's reload (frame n + 2 after frame n, with two engines) still change about half of their bits, as random data do. The model's tests assert the toggling for every virus frame and the rates of the lane words and the reload, and that a single flipped bit breaks the toggling.

Two simpler choices were rejected in the model:

* One word and its complement in turn toggle the input assembly and the output buffer fully, but each engine then reloads the frame that it already holds, so no engine register changes at a reload, and the lane words toggle 75%.
* The order y, y, ~y, ~y changes every engine register at a reload, but a reload to the complement leaves every XOR of two messages in the check trees steady. On the netlist it drew 5% less in the engines than words drawn at random (run traffic-3).

Every virus frame reports the same statistics (failed, six iterations, no corrections), because the decisions after the sixth iteration equal the channel word. The virus therefore leaves the lane statistics and the corrected-count buses at the top below their level with failing frames of varied weights, about 0.5 mW of the top's 27 mW without a hot spot (run traffic-3). Random failing frames toggle about half the messages, so they give less power in the engines. The comparison by instance power on the netlist, and the IR run on the worst of these, belong to the power sign-off.

Because every message of the virus changes in every iteration, the XOR of any two of them is steady, and the inner XOR cells of the check trees stay still. Failing and random words change those cells in about half the cycles, and in run traffic-4 they raised the tile's drop over the virus's by up to 2.6 mV at a group of them in engine 0, while the virus still gave the worst drop and the highest total. No single traffic can keep both the message registers and the check trees at their most. The project's own IR maps therefore take the envelope of the traffics: every instance at the most that it draws in any traffic and in any copy of the tile (`make traffic-envelope-ir`). Drop grows with every current in a resistive grid fed at fixed points, so the envelope's map bounds each traffic's map at every instance. The testbench's `workload` run keeps the virus, which sets the sign-off's power.

Timing budgets
--------------

The iteration loop closes in one cycle. It runs from a message register through the variable's majority, a wire to the check, a five-level XOR tree and the exclusion XOR, a wire back, the load multiplexer and the scan register's setup. At SS we estimate 600 to 650 ps of the 888 ps, two wire hops of up to 50 um being about 90 ps each. The decision and syndrome path has the same shape. The stop path is the OR of 96 syndrome bits to a few clock-gate enables in one cycle.

The tile registers every input at its edge and drives every output from a register. Its budget at each pin is 40% of the period inside the tile and 60% outside, so its input and output delays are 532.8 ps in `func` and half the period in `shift`, with the top's driver (BUFx4) and load (5 fF, and 60 fF on the lane outputs, which may cross the other tile). Lane input ports have 400 ps of input delay, lane outputs 355 ps of output delay and the register port half its 4 ns period.

Every port delay counts from the mean clock arrival at the registers that the port meets. The clock's insertion delay is therefore outside every port budget. The minimum input delay of 0 still needs hold padding at the lane inputs, because the 5% derates part the early arrival at the reference register from the late arrival at the capturing register by about 10% of the 500 ps clock path that they do not share, and the hold uncertainty adds 8 ps. The top pads every lane input with delay cells, about 50 to 76 ps at SS (run top-cts-1), which the 400 ps input delay leaves room for. Without that convention a lane output would have to carry the clock trunk from the west pin to the east tiles (about 420 um), a tile-depth tree, clock-to-output and the output buffer inside 508 ps, and every lane input would need hold padding of the same 400 ps. The integration note states what the chip must provide instead. The top balances its lane registers against the tiles' internal clock latency, which the tile's timing model gives, and flat timing checks it.

Size and engine count
---------------------

ENGINES is 2, the planned count, with an iteration limit of 6 and a latency of 18 cycles. ENGINES = 3 is an option of the tile alone. Its iteration limit is then 10 and its latency 20 cycles at its pins. The top is built with ENGINES = 2, which `CONFIG` reports. The cell count by unit at the first synthesis is recorded in the run table, and the choice is revisited only if two engines come out far from 27,000 cells per tile.

Verification
------------

The testbench (`tb/`) is written from the interface note and checks every output against the frame records that the model writes to `tests/cases/`. Its runs are listed in the design review table against the findings that they cover. The project's own checks add a scan shift simulation through every chain, a four-state reset simulation in Icarus, flat timing across the hierarchy and the floorplan targets.

A tile testbench (`tb/riesa_tile_tb.sv`) drives the tile's pins directly and checks every output in every cycle, across resets too, which the top's lane registers would mask. It runs in the sign-off as an extra bench of the tile. The bench runs reach 100% of lines and branches in the tile, and 100% of lines and 97.9% of branches at the top. The two branches not reached are in the statistics counter: the update of the all-ones flag on a carry into the upper part, which needs 2^16 counts in one lane, and the saturation, which needs 2^48.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4a7b958. From then on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit, and coverage runs in CI with the other function checks.

