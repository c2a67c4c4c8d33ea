Tile grid at the lane output drivers
====================================

Run traffic-4 found every tile map over the tile's VDD share at the top row of the core, where the lane output drivers (BUFx12f into the 60 fF of a crossing) stand at their pins. Its maps took each traffic's own power. The envelope of the traffics takes every instance at the most that it draws in any traffic and any tile copy, so no traffic exceeds its drop anywhere, and run tile-grid-1 maps it first on release-5's tile (the tile of releases 4 to 6) and then on the same layout with other M5 pitches. The envelope ran at commit b6490b6 in the clone of run traffic-4, the grid probe at commit 9eafee5 and the layer probe at the commit that added `make ir-top-layers`, each with that clone's tables::

    make -k traffic-envelope-ir TILE=<release-5>/riesa_tile TOP=<release-5>/riesa_top
    make ir-tile-grid M5_PITCH=5.4 TILE=<release-5>/riesa_tile IR_TILE_POWER=build/traffic/envelope/tile.tsv
    make ir-tile-grid M5_PITCH=3.6 <same>
    make ir-tile-grid M5_PITCH=2.7 <same>

The envelope draws 69.53 mW per tile (the virus 61.47 mW in its hottest tile) and 584.0 mW for the die, at TT over the window of traffic-4.

The probe (`scripts/tile_grid_probe.tcl`) takes the routed database, removes every wire, runs `flow/pdn_tile.tcl` with the M5 pitch given, and maps the result with the IR recipe of `make ir-tile`. At 5.4 um it gives the figures of the release's own grid to the microvolt, so the layout without signal wires changes nothing in the analysis.

Cause
-----

The drop is highest along the top row (y = 113.1 um) at both pitches near the drivers, and with M5 at 5.4 um it is four times the tile's average there::

    riesa_tile VDD: worst drop 6.567 mV (0.938%) at 1.25 times the workload power, at (58.05, 113.13) um, output232
      hot spot 1: 6.567 mV at (58.0, 113.1) um in engine_1, 225 cells and 0.495 mW within 5.0 um, (level) 35%, ...
    Average IR drop  : 1.50e-03 V

The M6 pair nearest the top edge lies 1.4 um below it, so the drivers' current runs mostly along the M1 and M2 rails (18 nm wide) to the nearest M5 pair, up to 2.7 um away. Halving the M5 pitch halves that run.

Results
-------

Worst drop at 1.25 times the envelope, against the tile's share of 0.750%:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
     - Where (VDD)
   * - 5.4 um (releases 4 to 6)
     - 0.938%
     - 0.712%
     - top row, output232
   * - 3.6 um
     - 0.547%
     - 0.476%
     - top row
   * - 2.7 um
     - 0.394%
     - 0.341%
     - top row, output230

At 2.7 um the top row is no longer the only hot spot, and the VSS worst lies at a clock buffer in engine 1 (2.389 mV at (72.2, 71.3) um). The maps are `tile_grid_1_before_VDD.png` (5.4 um), `tile_grid_1_VDD.png` and `tile_grid_1_VSS.png` (2.7 um).

M5 was 21.4% used at the global route of release-6's tile, and M3 52.6%. The extra M5 pairs take about 7% more of M5's tracks and land a stack from M2 on every rail that they cross, which also takes M3 and M4 tracks under them. The grid now has its M5 pairs at 2.7 um (commit d8af103), and release-7 builds the tile with it.

The top with its tiles at the envelope reads 3.566% (VDD) and 3.466% (VSS) with the old tile grid, and the top's own drop is 2.627% and 2.754% against its share of 2.250%. Both worst figures with the tiles lie on the top row of tile 5, where the top's own drop is 18.39 mV (VDD) and 19.28 mV (VSS). With the tile at 2.761 mV and at most 2.389 mV there, the sums would be about 3.02% and 3.10%, so the top's own grid still has to gain about 0.1% at the envelope.

Where the top's drop lies
-------------------------

The top's own drop at the envelope was probed with some layers at almost no resistance (1e-4 kohm/um), on the same inputs::

    make ir-top-layers IR_IDEAL_LAYERS="M8 M9" <the settings of traffic-envelope-ir>
    make ir-top-layers IR_IDEAL_LAYERS=M7 <same>

.. list-table::
   :header-rows: 1

   * - Layers at almost no resistance
     - VDD worst (mV)
     - VSS worst (mV)
   * - none
     - 18.39
     - 19.28
   * - M7
     - 13.9
     - 14.6
   * - M8 and M9
     - 5.66
     - 5.63

The M8 and M9 mesh between the bumps holds about 70% of the top's drop and the M7 straps about a quarter. The mesh is already at the widest strap that its spacing rule allows at eight pairs a bump pitch, so the top's grid was not changed in this run. The analyzer draws each tile's current into the middle of its M6 pins, which puts all of it at the tile's centre line, so the lateral run through the mesh is longer than with the current spread over the tile.

Not run
-------

* Timing, routing and the sign-off of a tile with the new grid: release-7 gives them.
* The top's maps with a tile of the new grid, and any change to the top's grid.
