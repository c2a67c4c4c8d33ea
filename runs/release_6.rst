Release run 6
=============

Release-6 is `make signoff` from a clean clone, started at commit 3c5a63a, which loads the detailed router with its own layer range (run top-route-13). It ran as the tile to its views, then (from commit b6490b6) one `make -j2 signoff` for the rest. The clone moved twice, each time before the stage that the change touched: to commit 60bf819 before the tile's ECO (the ECO's sizing of near slew misses, which acts only after the tile's early exit, and the refined top clock check) and to b6490b6 before the second phase (a document). The tile ran at 6 threads and the top at 12.

The tile
--------

The tile is release-5's, byte for byte in its netlist, abstract and Liberty views, and in its parasitics but for the date line. Its ECO again ended after one flavour swap with no wire changed. Its `signoff run` gives::

    SIGNOFF PASS riesa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's own checks ran from a second clone at commit ec1deef on a copy of the release's tile, beside the top's route:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 chains
     - pass, 924 or 925 stages each
   * - SLVT share, floorplan, final density
     - pass (55.39% placed, target 54% +/- 2)
   * - four-state run, and the failing cases of every own check
     - pass
   * - IR at 1.25 times the sign-off's power
     - pass, 0.728% VDD and 0.558% VSS against 0.75%
   * - clock (`check-clock-tile`)
     - miss: insertion 233.3 to 272.4 ps at SS against 250 ps, skew 45.2 ps against 44.4 ps
   * - views against the tile's own timing (`check-model-tile`)
     - miss: clock to output up to 14.35 ps apart at SS against 5 ps

The top
-------

Synthesis, placement and the clock tree came out as in release-5 (the same balance report, 4,085 hold buffers). The route stage had no overflow and put no wire on M8 in any pass, but the detailed route did not converge::

    passes 0 to 7: 14,448, 2,811, 2,360, 199, 75, 41, 40, 40, then 32 or 33 in each pass to the thirteenth
    [INFO DRT-0199]   Number of violations = 33.
    Viol/Layer          M5     M6     M7
    Metal Spacing        0      0     12
    Short                1     18      2

Release-5, with the same tree, reached 0 in nine passes, with 24 crossings stepping onto M8 by the south band. Without M8 those steps have no place to go: the south band's short M7 straps ran up to the tiles' edge, and over a tile M6 is blocked, so a crossing could not move onto a strap's track anywhere. The router's memory rose to 42.6 GB in its stubborn passes, and the kernel stopped it in pass 14 at 38.8 GB, beside the IR maps of run traffic-4 and the synthesis of a CI run. Make then began the route stage again for `signoff-top`, and the run was stopped by hand. No top database, sign-off or own top check came from release-6.

The short straps now end at their highest stack, in the 1.08 um without rows between the band and the tiles (commit 8d9cf41), and run top-route-14 routes the release-6 floorplan with that change.

Not run
-------

* The top's sign-off, its own checks (scan shift, SLVT share, clock, IR, flat timing) and the views.
* `signoff run --release` at either level.
