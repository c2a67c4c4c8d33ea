Release run 1
=============

Run release-1 is `make -j2 signoff` in a clean clone of commit e4df380 with an empty `build/`, started at 14:07 UTC. Both levels were built from synthesis, the tile's signoff run ran beside the top's flow, and the top's run and the own checks followed. Commit 5648641 was pulled into the clone while the tile was routing. It changes the tile's bench file list (`designs/riesa_tile.json`, which still named the relay and counter files of the west band) and run records, and no input of any flow stage, so no stage was redone. The clone stands outside the project's working tree, so the sign-off's `lock` check found no lock to compare and reported N/A at both levels. The same check passes in the working tree at the same limits.

Tile
----

The tile rebuilt from synthesis to the same database as run tile-route-3: 40,228 cells at synthesis, 44,835 placed, 12.3% SLVT. The detailed route took 1 h 20 min at 6 threads with a peak of 17.6 GB and ended clean:

::

    [INFO DRT-0199]   Number of violations = 13815.
    [INFO DRT-0199]   Number of violations = 1894.
    [INFO DRT-0199]   Number of violations = 1171.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage mended the one hold miss that extraction showed, by a flavour swap of a clock leaf:

::

    ECO before: setup WNS 47.0 ps, TNS 0.0 ps (slow), hold WNS -1.6 ps (fast), 0 slew, 0 capacitance violations
    ECO: clock leaf clkbuf_leaf_33_clk_regs swapped to LVT for the path from u_input_register.valid_q_reg
    ECO after: setup WNS 38.6 ps, TNS 0.0 ps (slow), hold WNS 1.2 ps (fast), 0 slew, 0 capacitance violations

The tile's whole signoff run passed:

::

    SIGNOFF PASS riesa_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

.. list-table:: Tile figures of the sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +38.6 ps
   * - Hold slack, func, FF
     - +1.2 ps
   * - Clock skew
     - 32.5 ps
   * - Power at the virus, TT
     - 51.57 mW
   * - IR drop, worst rail at the virus power
     - 0.462%
   * - Mutants caught
     - 29 of 30, and 20 of 20 in control logic
   * - Lines and branches
     - 100% and 100%

The own checks on the tile:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 8 chains
     - pass, 924 and 925 stages
   * - SLVT share
     - pass, 12.3% (5,519 of 44,835 cells)
   * - Floorplan, placed and final
     - pass, 55.19% placed utilization
   * - Clock skew
     - pass, 39.9 ps at SS and 27.2 ps at FF
   * - Clock insertion
     - miss, 267.9 ps at SS against the plan's 250 ps
   * - Views against the tile
     - miss on clock to output: the early figure at SS up to 13.42 ps below the view (`scan_out[7]`), at FF 7.15 ps (`scan_out[4]`), and the late figure at FF 5.83 ps above the view (`out_data[107]`), against 5 ps; setup, hold and insertion agree within 0.01 ps
   * - IR map at 1.25 times
     - pass, 0.552% VDD and 0.577% VSS against 0.75%
   * - Bad inputs (scan link, SLVT share, long clock wire, shifted view)
     - each seen to fail

Top
---

Synthesis gave 18,468 cells. Placement, the designed clock and global route gave the figures of run top-route-5 again: tile pins 257.5 to 260.5 ps at SS, 5,315 top `clk` registers within 35.1 ps, every port register within -7.3 and +25.7 ps of the mean, no overflow, and setup -5.8 ps and hold +8.8 ps at FF after repair on global-route parasitics. The 1,076 crossings kept no repeater. The detailed route converged in 41 min at 8 threads (peak 15.3 GB):

::

    [INFO DRT-0199]   Number of violations = 14481.
    [INFO DRT-0199]   Number of violations = 2306.
    [INFO DRT-0199]   Number of violations = 221.
    [INFO DRT-0199]   Number of violations = 23.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Extraction then showed what global route had not. The ECO stage repaired setup on the extracted parasitics and routed its 231 nets again. Its incremental detailed route started from 1,647 markers and ended clean, so the top's ECO works on the routed database where the tile's had stalled:

::

    ECO before: setup WNS -45.5 ps, TNS -452.7 ps (slow), hold WNS -0.7 ps (fast), 643 slew, 0 capacitance violations
    ECO: 115 new, resized or moved cells, 139 routed nets to route again, 92 new nets
    ECO after: setup WNS -3.4 ps, TNS -3.4 ps (slow), hold WNS 9.5 ps (fast), 620 slew, 0 capacitance violations

The top's signoff run ends `SIGNOFF FAIL riesa_top (not signed off): 18 passed; failed: rtl, routing, drc, lvs, clocks, levels, record; open: crossings, ir, slack, electrical`. Of the failed checks, rtl, routing, drc, lvs, clocks and levels failed only because their pending rows had nothing left under them, and record because `runs/signoff.csv` held the first pass's figures. Both were brought up to date after the run. The crossings check then passed on the same database once the scan inputs into the tiles were listed (a second run with `--only crossings`).

.. list-table:: Top checks of run release-1
   :header-rows: 1

   * - Check
     - Result
   * - rtl, equiv, gatesim, bench, coverage, mutants
     - pass; lines 100%, branches 98.9%, mutants 29 of 30 and 20 of 20 in control logic
   * - routing, drc, lvs
     - pass; 0 router violations, no DRC class beyond a stock block's, LVS traced to the pins
   * - clocks, levels
     - pass
   * - slack
     - open; setup -3.4 ps at SS on `u_register_bridge.access_address[2]` to `g_lane[5].u_statistics.word[1]`, hold +9.5 ps
   * - electrical
     - open; 604 pins over the 320 ps slew limit at SS, worst 718 ps at the north band's lane output logic
   * - ir
     - open; VDD 1.895% at the virus power against 1.8% (`g_lane[5].u_lane_input.g58`), VSS within
   * - crossings
     - open in the run (64 scan inputs into the tiles had no entry), pass with the entry
   * - power
     - 438.3 mW for the die at TT on the virus workload

Causes
------

* Slew. The worst pins are the north band's loads of the crossings from the south tiles. Extraction gives such a crossing 2.8 kohm and 60 fF (51 fF of it coupling to the neighbouring crossings), and its driver is the tile's own output cell, which the tile's constraints had sized for 5 fF. The ECO may not touch a crossing. The tile's constraints now load the lane outputs with 60 fF (run tile-route-4).
* Setup. The access address fans out from the west band to the read words of all eight lanes, about 450 um to lane 7, in the cycle after the capture. Global route estimated it at -5.8 ps, and repair on extracted parasitics stopped 3.4 ps short.
* IR. The worst VDD cells stand in the south band at x = 331 um, where the bumps of the lowest row put a VSS bump and the nearest VDD bumps 45 um away on each side. The lane input logic of the north tiles, whose crossing drivers are of the x4 flavour and whose words toggle 87.6% under the virus, draws 58% of that spot's power. The same geometry gives the second spot under column 3.

The own checks on the top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 72 chains
     - pass; tile chains 924 and 925, top chains 759 and 760, chain 71 81
   * - SLVT share
     - pass; 12.5% of the top's own cells, 12.3% flat
   * - Floorplan, final
     - pass; channels 9.94 um, row gap 12.00 um, bands at most 11.88 um
   * - Clock (plan bars)
     - miss; at SS the tile pins read 274.3 to 292.4 ps and the lane registers lie 54.8 to 82.3 ps from their tile's registers against 44.4 ps
   * - IR map at 1.25 times
     - miss; VDD 2.400% and VSS 2.292% against 2.25%; with each tile's own drop 2.512% and 2.599% against 3.0%
   * - Flat timing
     - miss; func setup -3.40 ps at SS, func hold -2.28 ps at FF inside tile 7, shift hold -322 ps at SS from `scan_en` (see below)
   * - Four-state reset run
     - pass, and fails with the reset of the engine rotation removed

The tree that met its bars at placement loses them after routing: the tile pins spread over 18 ps instead of 3 ps, and the lanes' registers drift from their tiles'. The sign-off's own `clocks` check passes, because it holds port registers to their mean and not to the tile's registers. The flat shift-mode failure comes from the flat script, which frees `scan_en` in shift to time the paths through the clock gates, so `scan_en`, constrained against `reg_clk`, is timed into `clk` registers. The sign-off holds `scan_en` at 1 in shift and meets hold there.

.. image:: release_1_top_VDD.png
.. image:: release_1_top_VSS.png
.. image:: release_1_top_VDD_tiles.png
.. image:: release_1_top_VSS_tiles.png
.. image:: release_1_tile_VDD.png
.. image:: release_1_tile_VSS.png

The whole run took 4 h 35 min of wall time, from 14:07 to 18:42 UTC, and exited with status 2.

Crossing drivers
----------------

Run tile-route-4 rebuilt the tile from synthesis with its lane outputs loaded by 60 fF (commit 7dd7bfc), at 6 threads. Synthesis on ideal clocks then read setup -49.2 ps at the unbuffered outputs, the route converged to 0 markers in 1 h 19 min, and after the ECO the tile reads setup +24.8 ps at SS and hold +5.5 ps at FF with no slew miss. Repair drove the 123 lane outputs with BUFx4 instead of BUFx2. From the kit's tables a BUFx4 gives about 180 ps into 60 fF at SS, and the crossing's own RC (about 170 ps) comes on top at the north band, so BUFx4 will likely not bring the far end under 320 ps. The tile's constraints therefore also hold the lane outputs to 100 ps of transition (commit after this run), which calls for a BUFx12f-class driver. That constraint passed the constraint check on the synthesized netlist and has not been through the flow. The top was not built with either tile.

Not run
-------

* `signoff run --release`, since neither the top's run nor the own checks pass.
* The virus against other traffic on these netlists (runs traffic-1 to traffic-3 used the previous ones).
* The checks of the views against the tile beyond `make check-model-tile`.
