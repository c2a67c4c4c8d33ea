Top clock: gate groups and padded leaves
========================================

Run top-cts-4 reads top-route-18's routed clock again to explain the own clock check's nine misses, and then rebuilds the tree stage on release-7's placed top (same tile views) with the fix of the late leaves, at 12 threads. It was judged at the tree stage only. Its detailed route was started and stopped in the first pass, to leave the machine's memory to release-8, which carries both changes.

Early and late arrival
----------------------

The check reads each register's early and late arrival without derates, and even so the two differ by about 4.5% of the path at the top. Reported at SS on top-route-18, the same trunk buffer sees less load on the early path than on the late one::

    early   9.21 fF  17.22 ps  19.07 ps   22.10 ^ clk_trunk_0/Y (BUFx12f_ASAP7_75t_L)
    late    9.74 fF  17.94 ps  19.52 ps   23.44 ^ clk_trunk_0/Y (BUFx12f_ASAP7_75t_L)

The kit gives every input pin a capacitance range (BUFx12f's A pin: `rise_capacitance_range (1.72308, 2.25525)`), and the timer takes the low end on early paths. At a lane input register the late arrival is 480.0 ps and the early one 458.3 ps. A group behind one lane input clock gate then read 24.6 to 26.8 ps of skew, although its registers spread over only 3.8 to 5.8 ps of late arrival. Between two registers the timer removes the difference on their shared path, and every pair behind one gate shares at least the path to the gate's output, where early and late already differ by 16.7 to 17.7 ps at SS. `scripts/check_clock.py` now takes that figure off a group's skew (commit bcbeb76). A second bad input, one gated register behind a 1.6 kohm and 30 fF wire (`tests/cases/clock_gate_wire.spef`), fails the group check::

    FAIL SS clk group gate: 2 registers, 176.5 to 227.3 ps, skew 47.3 after the 3.4 ps shared up to the gate, at most 25 ps

Run again on top-route-18's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lane input gate groups at SS
     - 24.6 to 26.8 ps (7 misses)
     - 7.9 to 9.8 ps
   * - lane input gate groups at FF
     - within 25 ps
     - 5.2 to 7.1 ps
   * - skew over the top's registers at SS
     - 73.7 ps (miss)
     - 73.7 ps (miss)
   * - latest register at SS
     - 532.1 ps (miss)
     - 532.1 ps (miss)
   * - misses
     - 9
     - 2

On release-7's tile the gate groups pass as before (at most 15.6 ps) and the insertion miss of 267.1 ps stands. The skew over all registers keeps its definition, since the registers of the top share only the first three trunk buffers (3.5 ps of difference).

Late leaves
-----------

The two remaining misses come from a few leaves of the row gap, not from whole taps. Lane 0's registers that take the tile's statistics pins lie at 525.7 to 527.1 ps and some of lane 2's counters at up to 532.1 ps, against 483 to 504 ps for the rest of the statistics. Each such leaf ends in a BUFx2 that the balance put between the leaf buffer and its registers, because the leaf was early at the tree stage::

    16  7.92 fF  52.35 ps  37.69 ps  1389.03 ^ clk_leaf_73902/Y (BUFx2_ASAP7_75t_L)
    16 10.09 fF  65.54 ps  43.48 ps   530.28 ^ clk_leaf_23897/Y (BUFx2_ASAP7_75t_L)

A BUFx2 driving 16 registers is slow and sensitive to its load, which is what the routed wire changes most. The balance now puts its delay cells in front of the leaf buffer (commit 9dfe7b8), which keeps driving its registers, and falls back to the old place only where the leaf net has other loads. At the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure at SS (tree stage)
     - Top-route-18
     - Top-cts-4
   * - buffers in front of early leaves
     - 52
     - 57
   * - statistics registers
     - 460.2 to 495.7 ps
     - 460.8 to 488.6 ps
   * - all the top's `clk` registers, spread
     - 35.5 ps
     - 27.9 ps
   * - worst statistics register against its tile
     - 45.5 ps
     - 38.5 ps
   * - hold buffers
     - 3,004
     - 2,964
   * - cells
     - 26,121
     - 26,086

Not run
-------

The routed result of the new balance is not known from this run. Its detailed route was stopped in the first pass, since with the release's tile route beside it the machine would have run out of memory in the last pass. Release-8 routes it.
