Constraints at early sign-off
=============================

The constraints of both levels were read by the flow's own check after synthesis and after the scan swap, and by the sign-off tool's early run on the scan netlists (`signoff run ... --early build/<level>/2_scan.v`). The flow's check fails on any warning while the SDC is read (chiefly a name that matches nothing), on any problem that check_setup reports, and on a path between registers of two clocks without a set_max_delay. Both SDCs were also read a second time with `clock_tree_built` set, as the flow does after the tree, without a warning.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - sdc
     - constrained
     - exceptions
   * - tile
     - signoff/riesa_tile.toml
     - 20 of 20
     - 19 of 19
     - 3 of 3
   * - top
     - the top's limits, with the tile's models from its netlist
     - 23 of 23
     - 19 of 19
     - 3 of 3

The top has no hand-off views of the tile yet, so its run used a configuration of its own whose `[[macro]]` points at the tile abstract from the tile floorplan and at timing models written by OpenSTA from the tile's netlist at SS, TT and FF. With one file given for all three corners, sdc failed on the tiles (``derated 5%, with a typical view only``), so the top's real configuration needs distinct views per corner. The early run notes that the tiles' 64 scan outputs have no driver until the tile chains are stitched, and that `rst_n` and `reg_rst_n` are timed by their set_max_delay alone.

Change
------

The first top SDC bounded `reg_rst_n` by one `reg_clk` period (4 ns) and, in `shift`, every crossing by the shift period. The top's limit on the longest set_max_delay is 0.888 ns, so every bound is now one `clk` period in both modes, and the resets carry a zero input delay so that only that bound applies. The early run's figure is now ``max_delays_ns=0.888``.

Not checked
-----------

Slack with wires and the clock tree, the port budgets against the mean clock arrival (which need the tree), and the crossings check, which needs the final netlist.
