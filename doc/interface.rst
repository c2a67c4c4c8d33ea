Riesa-LDPC interface
====================

Riesa-LDPC decodes eight lanes of a quasi-cyclic (576, 482) LDPC code with hard decisions. Each lane has its own tile (`riesa_tile`), and the top level (`riesa_top`) adds the lane pipeline registers, per-lane statistics counters and a register port. This note gives what is seen at the ports and registers of both levels. The code, the decoding rule and the pipeline are in the Riesa-LDPC plan (sections Code and Decoding).

Conventions
-----------

* Cycle n is the `clk` period that follows rising edge n. A signal "in cycle n" is the value sampled at edge n + 1.
* Bit i of a word is `data[i]`. Coded bit j of a frame (0 to 575) is bit j mod 144 of input word j div 144. Information bit j (0 to 479) is bit j mod 120 of output word j div 120.
* Every output of both levels comes straight from a register.
* An asynchronous reset that changes between edges n and n + 1 changes in cycle n, and `reg_clk` cycles are numbered like `clk` cycles. A window counted from a reset moves one cycle later when its first synchronizer stage resolves late.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - `clk`
     - 1
     - in
     - 
     - west, mid height
     - core clock, 1.125 GHz
   * - `rst_n`
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - `lane_in_valid`
     - 8
     - in
     - `clk`
     - south
     - word valid, bit l for lane l
   * - `lane_in_sof`
     - 8
     - in
     - `clk`
     - south
     - first word of a frame
   * - `lane_in_data`
     - 1152
     - in
     - `clk`
     - south
     - lane l uses bits 144l + 143 to 144l
   * - `lane_out_valid`
     - 8
     - out
     - `clk`
     - north
     - output word valid
   * - `lane_out_sof`
     - 8
     - out
     - `clk`
     - north
     - first output word of a frame
   * - `lane_out_fail`
     - 8
     - out
     - `clk`
     - north
     - frame left uncorrected
   * - `lane_out_data`
     - 960
     - out
     - `clk`
     - north
     - lane l uses bits 120l + 119 to 120l
   * - `reg_clk`
     - 1
     - in
     - 
     - west
     - register port clock, 250 MHz, asynchronous to `clk`
   * - `reg_rst_n`
     - 1
     - in
     - async
     - west
     - register port reset, active low
   * - `reg_req`
     - 1
     - in
     - `reg_clk`
     - west
     - access request
   * - `reg_write`
     - 1
     - in
     - `reg_clk`
     - west
     - 1 write, 0 read
   * - `reg_addr`
     - 8
     - in
     - `reg_clk`
     - west
     - word address
   * - `reg_wdata`
     - 32
     - in
     - `reg_clk`
     - west
     - write data
   * - `reg_ack`
     - 1
     - out
     - `reg_clk`
     - west
     - access done
   * - `reg_rdata`
     - 32
     - out
     - `reg_clk`
     - west
     - read data, valid while `reg_ack` is 1
   * - `scan_en`
     - 1
     - in
     - 
     - west
     - scan shift enable, 0 in functional operation
   * - `scan_in`
     - 72
     - in
     - 
     - west
     - scan chain inputs
   * - `scan_out`
     - 72
     - out
     - 
     - west
     - scan chain outputs

Scan chain 8t + c (t = 0 to 7, c = 0 to 7) is chain c of the tile of lane t. Chains 64 to 70 hold the top's `clk` registers and chain 71 its `reg_clk` registers. `scan_en` must be 0 in functional operation.

Lane input
----------

A frame is four words on consecutive cycles. Word 0 has `lane_in_sof` and `lane_in_valid` set, and words 1 to 3 have `lane_in_valid` set and `lane_in_sof` clear. There is no backpressure. The next frame may start in the cycle after word 3, so a lane takes at most one word per cycle (144 coded bits per cycle). Idle cycles between frames are allowed. `lane_in_sof` and `lane_in_data` are ignored in a cycle with `lane_in_valid` clear.

A partial frame is aborted, without output and without any count, in these cases:

* a cycle without `lane_in_valid` after word 0, 1 or 2 (missing word)
* a word with `lane_in_sof` after word 0, 1 or 2 (early start). That word starts a new frame.

A word with `lane_in_valid` set and `lane_in_sof` clear outside a frame (stray word) is discarded. Aborted frames and stray words change no counter and no later frame.

Lane output
-----------

Every frame accepted whole is decoded and leaves as four words on consecutive cycles, in the order in which the frames arrived. `lane_out_valid` is set on all four words, `lane_out_sof` on word 0, and `lane_out_fail` on all four words when the frame failed (its syndrome was not zero after the last iteration). Output word k carries information bits 120k to 120k + 119 of the decoded frame. In every cycle in which `lane_out_valid` is 0, `lane_out_sof`, `lane_out_fail` and `lane_out_data` are 0.

Latency is the index of the cycle in which word 3 is on `lane_out_data` minus that of the cycle in which word 0 is on `lane_in_data`. It is exactly 18 cycles for every frame (the specification allows 19), whether the decoder stopped early or not.

Register port
-------------

The register port is a four-phase handshake on `reg_clk`. The host raises `reg_req` with `reg_write`, `reg_addr` and, for a write, `reg_wdata`, and holds all four stable until `reg_ack` is 1. `reg_write`, `reg_addr` and `reg_wdata` are free while `reg_req` is 0, also after a request dropped in a reset. For a read, `reg_rdata` is valid while `reg_ack` is 1. The host then lowers `reg_req`, and the port lowers `reg_ack` at the first `reg_clk` edge at which `reg_req` is 0. The host must not raise `reg_req` again before it has seen `reg_ack` at 0. `reg_rdata` is 0 while `reg_ack` is 0 and after a write.

Every access crosses into `clk` and back through synchronizers. With both clocks running and `clk` at least twice as fast as `reg_clk`, `reg_ack` is 1 at most 16 `reg_clk` cycles after `reg_req`, counted from the first cycle with `reg_req` at 1 to the first with `reg_ack` at 1. Where a reset or a stopped clock holds the access, the count starts at the eighth `clk` cycle after `rst_n` rises, at the fourth `reg_clk` edge after `reg_rst_n` rises, or when the clock runs again. An access is accepted when the `clk` side performs it. The port performs one access at a time, so two accesses never meet on one register, and their order is the host's.

Register map
------------

Addresses are word addresses. Addresses that are not listed read 0, and writes to them, and to read-only registers, are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - `ID`
     - RO
     - 
     - 0x52494553
   * - 0x01
     - `CONFIG`
     - RO
     - 
     - bits 3:0 engines per tile (2), bits 7:4 iteration limit (6), bits 15:8 lanes (8), other bits 0
   * - 0x02
     - `CONTROL`
     - WO
     - 
     - bit 0: writing 1 takes a snapshot. Reads 0.
   * - 0x03
     - `STATUS`
     - RO
     - 0x3
     - bit 0 `SNAP_RESET_SEEN`: the core was reset between the previous snapshot and the one now held. Bit 1 `RESET_SEEN`: the core was reset since the last snapshot.
   * - 0x04
     - `SCRATCH`
     - RW
     - none
     - 32 bits for the host's use
   * - 0x10 + 8l
     - `CORRECTED_LO[l]`
     - RO
     - 0
     - snapshot of lane l's corrected-bits counter, bits 31:0
   * - 0x11 + 8l
     - `CORRECTED_HI[l]`
     - RO
     - 0
     - bits 47:32 in bits 15:0
   * - 0x12 + 8l
     - `FAILED_LO[l]`
     - RO
     - 0
     - snapshot of lane l's failed-frames counter, bits 31:0
   * - 0x13 + 8l
     - `FAILED_HI[l]`
     - RO
     - 0
     - bits 47:32 in bits 15:0
   * - 0x14 + 8l
     - `ITERATIONS_LO[l]`
     - RO
     - 0
     - snapshot of lane l's iterations-used counter, bits 31:0
   * - 0x15 + 8l
     - `ITERATIONS_HI[l]`
     - RO
     - 0
     - bits 47:32 in bits 15:0

Lane l runs from 0 to 7, so the counter snapshots occupy 0x10 to 0x4D. `SCRATCH` is not reset and holds an unknown value until it is first written.

Counters
--------

Each lane has three 48-bit counters that saturate at 2^48 - 1. For every decoded frame of the lane:

* `CORRECTED` adds the number of bits in which the decoder's decisions differ from the received channel bits, over all 576 bits, when the frame did not fail. A failed frame adds nothing.
* `FAILED` adds 1 when the frame failed.
* `ITERATIONS` adds the frame's iteration count, which is the number of iterations after which the syndrome was first zero (0 for a received codeword) or 6 for a failed frame.

A frame is in its lane's counters no later than 16 `clk` cycles after its word 3 is on `lane_out_data`.

The counters are read through snapshots. A write of 1 to `CONTROL` bit 0 copies every counter into its snapshot register and clears every counter, in the same `clk` cycle. A counter update in that cycle goes to the new count, so no frame is lost or counted twice across snapshots. In the same cycle `RESET_SEEN` is copied into `SNAP_RESET_SEEN` and then cleared. A core reset clears the counters and the snapshots and sets both status bits. The host should take a snapshot, read the counters, and read `STATUS` last. When `SNAP_RESET_SEEN` is 1 the counts start at a core reset and not at the previous snapshot. When that `STATUS` read shows `RESET_SEEN` at 1, a core reset fell after the snapshot, and counters read after it read 0. A `reg_rst_n` during a snapshot write can lose the counts since the previous snapshot, because the write may be performed twice or not at all.

Resets
------

`rst_n` and `reg_rst_n` are asynchronous and active low, and each is synchronized in its own clock domain. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - `rst_n`
     - 8 `clk` cycles
     - tile control and frames in flight, lane valid pipelines, counters, snapshots, the `clk` side of the register port except its acknowledge level; sets `RESET_SEEN` and `SNAP_RESET_SEEN`
     - the `reg_clk` side and `SCRATCH`
   * - `reg_rst_n`
     - 4 `reg_clk` cycles and 12 `clk` cycles, whichever is longer
     - the `reg_clk` side of the register port (`reg_ack` and `reg_rdata` at 0)
     - all decoding, counters and registers

Core reset alone (`rst_n`):

* From 8 `clk` cycles after `rst_n` falls until it rises, `lane_out_valid` is 0 and lane input words are ignored.
* Frames whose words or output overlap the interval from `rst_n` falling to 8 `clk` cycles after it rises may be lost, and an output frame may be cut short in the first 8 cycles of the reset. A lane word on `lane_in_*` in a cycle from the fifth after `rst_n` falls to the fourth after it rises is never taken, because the lane input registers are held in reset over exactly those cycles. A frame is never corrupted: every output frame that appears whole is the correct decode of a frame that was sent. Every frame whose word 3 leaves before `rst_n` falls is whole, and every frame whose word 0 enters 8 or more `clk` cycles after `rst_n` rises is decoded, including one that starts in exactly that cycle.
* After the reset the counters count exactly the frames whose four output words all appear after `rst_n` rises.
* The register port performs no access while the core is in reset. A request open when `rst_n` falls ends as the table below gives.

.. list-table::
   :header-rows: 1

   * - When `rst_n` falls
     - Outcome
   * - the `clk` side has not performed the request
     - the access is performed once, after the core reset ends, and then acknowledged
   * - the `clk` side has performed it and `reg_ack` is not yet 1
     - the access stays performed once and is acknowledged. `reg_ack` may rise during the reset or after it ends, because the `clk` side's acknowledge level is cleared only by the request falling, never by the core reset.
   * - `reg_ack` is 1
     - none

Register port reset alone (`reg_rst_n`):

* Decoding and counting go on unchanged.
* `reg_ack` and `reg_rdata` are 0 from the fourth `reg_clk` edge after `reg_rst_n` falls until the reset ends. `reg_req` is taken from the third `reg_clk` edge after `reg_rst_n` rises (the fourth when the synchronizer resolves late), so a request raised in the first cycle after the fourth edge is taken.
* A request open when `reg_rst_n` falls loses its acknowledge. If the host still holds `reg_req` when the reset ends, the request is taken again as a new access, so the access is performed once or twice in total and acknowledged once. A host that drops `reg_req` during the reset leaves an access that was performed either once or not at all.

Both resets together from any state give the reset state of both domains when both have ended.

Statistics bundle of a tile
---------------------------

The tile drives its frame statistics to the top on its north edge. `stat_valid` is 1 for one cycle for each decoded frame, in the cycle in which the frame's word 3 is on `out_data`. In that cycle `stat_fail` is the frame's fail flag, `stat_corrected` the number of decisions that differ from the channel bits (0 to 576, failed frames too) and `stat_iterations` the iteration count (0 to 6). All three are 0 when `stat_valid` is 0.

Tile ports
----------

The tile is placed eight times at the top. Its ports are registered at its edge. The tile's timing, from its input pins to its output pins, is two cycles shorter than the top's, because the top adds one register stage on each side.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - `clk`
     - 1
     - in
     - west, at the spine
     - core clock
   * - `rst`
     - 1
     - in
     - west
     - synchronous reset from the top's reset tree, active high
   * - `in_valid`, `in_sof`, `in_data`
     - 1, 1, 144
     - in
     - south
     - lane input, as `lane_in_*` one cycle later
   * - `out_valid`, `out_sof`, `out_fail`, `out_data`
     - 1, 1, 1, 120
     - out
     - north
     - lane output, as `lane_out_*` one cycle earlier
   * - `stat_valid`, `stat_fail`, `stat_corrected`, `stat_iterations`
     - 1, 1, 10, 4
     - out
     - north
     - statistics bundle
   * - `scan_en`, `scan_in`, `scan_out`
     - 1, 8, 8
     - in, in, out
     - west
     - scan shift enable and the tile's eight chains

With `rst` high in cycles F to R, words on `in_*` in cycles F + 1 to R + 1 are never taken, and every frame whose word 0 is in cycle R + 2 or later is decoded. Frames whose words or output overlap cycles F to R + 1 may be lost, an output frame can be cut short only where its words reach cycle F + 2, and `out_valid` and `stat_valid` are 0 from cycle F + 2 to R + 2.

Port timing
-----------

Port delays count from the mean clock arrival at the registers that the ports meet, so the clock's insertion delay is not part of any port budget. The chip must deliver `clk` to the lane interfaces' far ends with the same arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - `lane_in_*`
     - func
     - 0, 400 ps
     - 
   * - `lane_out_*`
     - func
     - 
     - 0, 355 ps
   * - `reg_*`
     - func
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - `scan_*`
     - func
     - 0, 50% of 0.888 ns
     - 0, 50% of 0.888 ns
   * - every port
     - shift
     - 0, 5 ns
     - 0, 5 ns
   * - tile `in_*`, `out_*`, `stat_*`
     - func
     - 0, 532.8 ps
     - 0, 532.8 ps
