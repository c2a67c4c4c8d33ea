Tile synthesis mapping
======================

The first full synthesis of `riesa_tile` (two engines) decided three settings of the synthesis script: how flops are mapped to DFFHQN, whether ABC maps the tile flat or unit by unit, and the delay target given to ABC. Every figure below is from Yosys's cell count and from OpenSTA on the netlist in mode `func` at SS, with ideal clocks and no wires. Placement, wires and the clock tree were not part of any of these runs.

Flop mapping
------------

The first run (synth-1, flat, ABC target 888 ps) gave 44,718 cells, 7,844 of them INVx1 against 7,399 flops. dfflibmap maps each flop to DFFHQN and restores the register's value with an inverter on QN, and ABC cannot fold that inverter into the majority and XOR gates that every message register feeds.

::

    cell DFFHQNx1_ASAP7_75t_L (inv, pins=3, area=0.29) is a direct match for cell type $_DFF_P_.
    \DFFHQNx1_ASAP7_75t_L _DFF_P_ (.CLK( C), .D( D), .QN(~Q));

We now map each flop by a techmap that inverts its D input instead, so QN carries the register's value and ABC absorbs the inverter into the next-state logic (mostly XOR into XNOR). The register then holds the RTL value in the Liberty state variable, which also keeps equivalence register to register. Only registers loaded straight from a port or another register keep an inverter.

Mapping by unit
---------------

Yosys's write_verilog renumbers every private cell name, so ABC's cells lost the instance prefix that the floorplan uses to find units. Each instance of the top module is now kept as its own module until mapping, its cells are given public names, and the netlist is flattened after ABC. The cost, measured against a flat trial with the same settings (synth-3 is the second row):

.. list-table::
   :header-rows: 1

   * - Mapping (ABC 350 ps)
     - Cells
     - Area (um2)
     - SLVT
     - Worst engine arrival (ps)
   * - flat (no unit prefixes)
     - 36,870
     - 5,961
     - 6.6%
     - 502
   * - by unit (kept)
     - 39,001
     - 6,110
     - 12.4%
     - 441

The engine arrival is the latest data arrival at a message register of `g_engine[0].u_engine`, the path that the check wiring will lengthen. Mapping by unit is 61 ps faster there for 6% more cells.

ABC delay target
----------------

The ABC script is Yosys's own for a Liberty library with a delay target, with LVT and SLVT both offered, the stock adder map left out and Yosys's internal ABC pass skipped. The target was swept on the unit mapping (synth-2 is the 888 ps row). The mapping itself stays the same, and only sizes and flavours change:

.. list-table::
   :header-rows: 1

   * - ABC target (ps)
     - Cells
     - Area (um2)
     - SLVT
     - Engine arrival (ps)
     - Correction counter arrival (ps)
   * - 888
     - 39,001
     - 6,062
     - 1.3%
     - 492
     - 738
   * - 600
     - 39,001
     - 6,063
     - 2.1%
     - 492
     - 702
   * - 450
     - 39,001
     - 6,080
     - 6.6%
     - 497
     - 565
   * - 350
     - 39,001
     - 6,110
     - 12.4%
     - 441
     - 565
   * - 300
     - 39,001
     - 6,130
     - 32.1%
     - 390
     - 565
   * - 250
     - 39,001
     - 6,131
     - 32.1%
     - 390
     - 565

With an earlier state of the script, the stock ORFS speed script gave 40,641 cells at 33.1% SLVT and its area script 57,711 cells at 38.8%, both over the specification's SLVT limit of 28%. Below 350 ps ABC moves most cells to SLVT and stops gaining. We took 350 ps, which leaves the 888 ps period room for clock to output, setup, uncertainty and about 200 ps of wire on the iteration loop, and leaves the resizer most of the SLVT allowance. The synthesis stage fails when SLVT is over 28% of cells.

Result
------

synth-3 is the committed flow (`make synth-tile scan-tile`, THREADS=4). The unit report:

::

    unit                            cells    flops     slvt  slvt %
    g_engine[0].u_correction         3009      144     1052    35.0
    g_engine[0].u_engine            12238     2304     1227    10.0
    g_engine[0].u_syndrome           3003      696       49     1.6
    u_output_buffer                  1559      504      130     8.3
    total                           39001     7399     4824    12.4

    setup WNS 248.3 ps, TNS 0.0 ps, hold WNS -10.3 ps

The worst setup path is `u_output_buffer.out_data[0]_reg` to its port against the 532.8 ps output budget. The tile has 39,001 cells against the plan's estimate of 27,000, because the parity trees alone take about 13,400 two-input XOR cells. The netlist is deterministic: runs with 1, 2 and 4 threads gave the same file. After the scan swap the cell area is 6,823 um2, so at 54% utilization the tile side is about 112 um before any growth in placement, tree and repair. Equivalence and the bench on the netlist were not run.
