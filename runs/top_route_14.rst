South band straps that leave the crossings room
===============================================

Run top-route-14 builds the top again from release-6's floorplan, with the release-6 tile, at commit 8d9cf41 and 12 threads, through to the final database. Its only change is in the grid: the south band's short M7 straps end at their highest stack instead of at the tiles' edge.

Cause
-----

Release-6 loaded the detailed router with M2 to M7 only (run top-route-13) and its route stalled at 32 to 33 markers on M6 and M7 by the south band. Release-5 had routed the same tree with 24 crossings stepping onto M8 there, each a jog of 0.13 to 0.26 um a few um inside the south tiles. The jogs all moved a crossing onto the track of a short strap, a copy of a regular strap half a pitch east that feeds the band's top rows from the M8 mesh. The band's last row under the tiles ends at y = 11.88 um and the tiles start at 12.96 um, and the strap ran from its V7 array up to 12.96 um although its highest stack is at 11.61 um::

    short strap before:  M7 94.656 10.13 95.2 12.96   (stacks at y = 11.07 and 11.61)
    short strap after:   M7 94.656 10.13 95.2 11.93

So a crossing could reach a strap's track only above the tile's edge, where the tile's abstract blocks M6 and M8 is the only horizontal layer left. The strap now stops at the top of its highest stack (commit 8d9cf41), and 1.03 um of its track below each south tile is free, where M6 is open, for the step.

Result
------

The grid stage made the same 130 short straps with 328 stacks. Placement and the tree came out as in release-6 (4,085 hold buffers). The global route had no overflow and setup at SS was +12.5 ps after repair. The detailed route converged, with no wire on M8 in any pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after each pass
     - Minutes
     - Peak memory (GB)
   * - release-5 (M8 open to the router)
     - 14,465, 2,820, 2,210, 183, 33, 2, 1, 1, 0
     - 42
     -
   * - release-6 (M2 to M7, straps to the tile edge)
     - 14,448, 2,811, 2,360, 199, 75, 41, 40, 40, then 32 or 33
     - stopped after 70
     - 42.6
   * - top-route-14 (M2 to M7, straps end at their stacks)
     - 14,273, 2,686, 2,074, 210, 22, 8, 8, 0
     - 46
     - 22.4

::

    Total wire length = 414743 um.
    Total wire length on LAYER M8 = 0 um.
    Detailed route violations: 0

The route stage reads setup +12.5 ps at SS and hold +7.6 ps at FF on global-route parasitics. Its ECO began with setup +34.5 ps, hold +3.4 ps and 141 slew misses on extracted wires. It sized the drivers of the pins within 5% of the slew limit, 16 drivers in three rounds, and repair then found one slew miss instead of release-5's ten::

    ECO: slew round 1 sized 11 of 11 drivers of 386 pins within 5% of the slew limit, 139 slew violations left
    [INFO RSZ-0034] Found 1 slew violations.

Its detailed route needed a second session, after DRT-1231 on `g_lane[6].u_statistics.u_iterations.low[7]_reg/SE` at 17 minutes, which the ECO stage started on its own, and ended clean (488, 177, 2, 2, 0 markers) in 40 minutes::

    ECO after: setup WNS 34.0 ps, TNS 0.0 ps (slow), hold WNS 9.5 ps (fast), 139 slew, 0 capacitance violations

No net of the ECO's database has wire on M8. The 139 slew misses are the crossing receivers, as in release-5 before its ECO, and none is on the register file's read chain, where release-5's ECO left 16. The finish stage wrote the final database and GDS, and `make signoff-top` ran on them in the trial's own build, which holds no sign-off run of the tile::

    FAIL  routing      6 of 7 items passed, 840 s
            fail pending/*: nothing fails under the pending row riesa_top:routing: remove the row
    OPEN  electrical   7 of 13 items passed, 251 s
            fail slew/func/SS: 139 pins over; worst g_lane[4].u_lane_output.g70/A 0.6702 ns (at most 0.32), ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail riesa_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 25.456, recorded as 446.26 (within 8.93)
    SIGNOFF FAIL riesa_top (not signed off): 26 passed; failed: routing, levels, record; open: electrical

`routing` now passes, and fails only on its pending row, which goes. `levels` and `record` fail because the trial's build has no tile run: the power check then counts the top's own cells alone (25.5 mW). `electrical` holds the 139 crossing receivers, worst 670.2 ps, and nothing else. DRC, LVS, IR, clocks and slack pass.

The strap's stacks are unchanged, so the band's rows keep their feed. The IR of this grid was not mapped, and the crossings' slew is as in release-5, since they still climb the channels.
