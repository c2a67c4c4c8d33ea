Tile with the crossing load and transition limit
================================================

Run tile-route-5 is the first tile built with both changes that the crossing slew of run release-1 asked for: the lane outputs loaded with the 60 fF of an M7 crossing and held to 100 ps of transition (commits 7dd7bfc and eed97d7), together with the ECO stage's hold floor of 6 ps (commit 269d173). It ran as the tile phase of a release run in a clean clone at commit 269d173, with `make -j2 views-tile`, and was stopped in its ECO stage.

What the route gave
-------------------

Placement, the tree and routing ran as before. The route stage ended with 0 violations, setup +12.9 ps at SS and hold +8.5 ps at FF, but its electrical report held 123 slew misses, all on the lane output pins::

    Pin                                    Limit    Slew   Slack
    out_data[107]                         100.00  560.72 -460.72 (VIOLATED)
    out_data[106]                         100.00  557.19 -457.19 (VIOLATED)
    out_data[109]                         100.00  537.48 -437.48 (VIOLATED)

The same pins were over the limit at global route already (123 pins, worst 564 ps), a report that was not read before the run went on. Repair at placement had found 294 slew misses and fixed every one but these. The port buffers that `buffer_ports` inserts join the band of their pin, which for the north pins is engine 1, and the placer put them at the south edge of that band beside the output registers in the spine. Each drove about 50 um of wire across engine 1 and the 60 fF, and repair neither sized them for the port's limit nor buffered the wire beyond them. Run tile-route-4, with the load alone, had sized them to BUFx4 only because its limit was the library's 320 ps.

The ECO stage repaired 66 cells and then lost three pin access points (DRT-1231) next to them. After those nets lost their wires too, the detailed router rerouted the whole tile at about 19 minutes an iteration (1,407 and then 1,229 violations, mostly M1 and M2 spacing). The run was stopped there, because the tile would still have missed the lane outputs' limit at sign-off.

Fix
---

`flow/place.tcl` now moves every output port buffer of the tile to its pin after global placement and makes the lane outputs' buffers BUFx12f (`TILE_STRONG_OUTPUTS`, `TILE_STRONG_OUTPUT_BUFFER`), which gives about 66 ps into 60 fF at SS by the kit's table. The wire from each output register to its pin is then an internal net under the library's limit, and repair buffers it like any other. A trial of the fix on the same floorplan, at 6 threads through global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane output slew misses
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow
   * - global route, run tile-route-5
     - 123 (worst 564 ps)
     - +24.9
     - +0.1
     - 0
   * - global route, with the fix
     - 0
     - +81.0
     - +0.0
     - 0

Not run
-------

The fixed tile had not been routed when this record was written. Its run is the tile phase of the next release run.
