Power virus against other traffic on the release netlists
=========================================================

Run traffic-4 repeats the comparison of run traffic-3 on the final netlists, TT parasitics and databases of release-5, whose tile is byte for byte that of release-6. It ran at commit b6490b6 in a clone of its own, with the release-5 build as `TILE` and `TOP`::

    make traffic-power TILE=<release-5>/riesa_tile TOP=<release-5>/riesa_top
    make -k traffic-ir <same>
    make traffic-ir-compare <same>

Each lane delivered 108 of its 112 frames as recorded, in every traffic. The traffics are those of traffic-3: the virus on all eight lanes, failing records on all eight, uniform random words on all eight, and a mixture (lanes 0 to 7: virus, failing, converging, random, twice).

Power
-----

Power at TT over the 400-cycle window, in mW:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Top's own cells
     - Eight tiles
     - Die
     - Hottest tile
   * - virus
     - 27.63
     - 491.49
     - 519.12
     - 61.47
   * - fail
     - 23.40
     - 359.77
     - 383.17
     - 45.14
   * - random
     - 23.41
     - 374.26
     - 397.67
     - 46.91
   * - mixed
     - 23.98
     - 359.65
     - 383.62
     - 61.40 (v), 45.14 (f), 27.13 (c), 46.73 (r)

The virus draws the most in every unit of the tile and the top but one. In the output buffer the random words draw 1.470 mW and the failing records 1.469 mW against the virus's 1.463 mW, 0.5% more, because the virus's decisions equal its channel words, which toggle like random data. In each engine's syndrome unit the virus leaves 115 of the 696 registers still (every syndrome bit stays 1 from the load on), and the other traffics 19, but the unit still draws the most under the virus (3.04 mW against 2.45 mW).

The sign-off's `power` check gives 52.60 mW for the tile and 446.3 mW for the die at the virus (release-5). This gate-level run gives 61.45 mW for tile 0 under the same virus, 16.8% more, and every unit is 14 to 18% higher, the clock tree too (9.66 mW against 11.03 mW):

.. list-table::
   :header-rows: 1

   * - Tile 0, mW
     - Sign-off `power`
     - Gate level, virus
   * - engine 0
     - 18.36
     - 21.56
   * - engine 1
     - 18.36
     - 21.56
   * - clock tree
     - 9.66
     - 11.03
   * - tile-level cells
     - 3.53
     - 4.19
   * - output buffer
     - 1.26
     - 1.46
   * - total
     - 52.60
     - 61.45

The ungated clock buffers (`clkbuf_regs_0_clk`, `clkbuf_leaf_*`) draw the same power in both to six digits, so the two share parasitics, corner and clock, and differ in the activity of everything else. Where the sign-off's activity comes from was not traced. The project's own IR maps (`make ir-tile ir-top`) take the sign-off's instance power, so they carry the lower figure.

IR drop
-------

Each traffic's IR map at 1.25 times its own instance power. A tile map is drawn for the hottest lane of each letter, and the top map adds it at every tile of that letter. The recipe stops a traffic at its first tile map over the tile's share, so every tile map and the top maps were finished by hand with the recipe's own commands.

Tile, worst drop at 1.25 times against the tile's 0.75% share:

.. list-table::
   :header-rows: 1

   * - Traffic (lane)
     - VDD
     - VSS
   * - virus (2)
     - 0.874%
     - 0.667%
   * - fail (1)
     - 0.811%
     - 0.639%
   * - random (4)
     - 0.812%
     - 0.638%
   * - mixed, virus (0)
     - 0.866%
     - 0.653%
   * - mixed, converging (2)
     - 0.823%
     - 0.607%

Every tile map misses its VDD share, at the same place: the top row of the core (y = 113.1 um), where the lane output drivers (`output210` to `output262`, BUFx12f into 60 fF) sit on the last M6 pair. The converging lane draws only 27.1 mW and still reads 0.823%, so the output drivers and the grid at the edge set this spot, not the engines. The own check on the sign-off's power gave 0.728% there (release-4, the same tile).

Top with its tiles, at 1.25 times:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Top VDD
     - Top VSS
     - VDD with the tiles
     - VSS with the tiles
   * - virus
     - 2.324%
     - 2.435%
     - 3.197%
     - 3.103%
   * - fail
     - 1.713%
     - 1.796%
     - 2.524%
     - 2.435%
   * - random
     - 1.779%
     - 1.865%
     - 2.591%
     - 2.504%
   * - mixed
     - 2.276%
     - 2.274%
     - 3.142%
     - 2.927%

::

    riesa_top VDD with the blocks' own drop: worst 22.381 mV (3.197%) at (319.84, 252.57) um,
      g_lane[5].u_tile.output232, against 3.0%

Under the virus's gate-level power the design misses the specification's 3% per rail at 1.25 times on both rails, at the top row of the tiles of column 2, and the top misses its own 2.25% share. The sign-off's `ir` check, on its own lower power, passes at 1.570% at the virus power. The maps of the virus are `power_traffic_4_virus_top_VDD_tiles.png`, `power_traffic_4_virus_top_VSS_tiles.png`, `power_traffic_4_virus_tile_VDD.png` and `power_traffic_4_virus_tile_VSS.png`, and the random words' tile map is `power_traffic_4_random_tile_VDD.png`.

Where other traffic beats the virus
-----------------------------------

At the top no traffic exceeds the virus's drop at any of the 732,813 instances. In the tile, the failing and random words exceed it at about 20,000 of the 228,972 instances, by up to 2.6 mV, at a group of engine 0 cells near (42.5, 21.3) um::

    VDD random_ir_r: worst 5.686 mV at (58.0, 113.1) um, -0.430 mV against virus; higher than virus at 22184 of 228972 instances
      g_engine[0].u_engine.g974 at (42.5, 21.3) um: 3.087 mV, virus 0.510 mV, +2.577 mV

and by 0.01 to 0.1 mV along the output driver row. The worst drop of every traffic is still the virus's, but the virus leaves that engine 0 group nearly still. By the rule of the specification's power-virus section, the virus is then to change so that it also drives that group, and the bench's workload run and the IR sign-off are to follow. That was not done in this run. Which logic the group holds was not traced.

Not run
-------

* The comparison on release-6's own top, whose netlist differs from release-5's in its route and ECO.
* A trace of the sign-off's lower power and of the engine 0 group that the virus leaves still.
* Setup and hold after any change: nothing was changed.
