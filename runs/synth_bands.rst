Trial synthesis and the choice of BANDS
=======================================

We synthesized the whole block at each accepted band count, from the RTL of commit c6818c7, with the project's synthesis script at the slow corner (ss, 1.60 V, 100 C), clk_a at 9.09 ns and 0.3 ns uncertainty. Area includes the twelve SRAMs, which are 2,288,561 um2 together.

.. list-table::
   :header-rows: 1

   * - BANDS
     - Cells
     - Registers
     - Area (um2)
     - Cell area without SRAMs (mm2)
     - Worst slack (ns)
   * - 2
     - 68,124
     - 10,208
     - 2,944,039
     - 0.655
     - -2.43
   * - 3
     - 89,803
     - 12,512
     - 3,143,632
     - 0.855
     - -2.69
   * - 4
     - 108,080
     - 14,816
     - 3,326,489
     - 1.038
     - -2.68

The five filters grow by about 18,000 cells per band, and the rest of the block stays at about 35,000. BANDS = 3 lands nearest the estimate of 90,000 cells, and its 0.855 mm2 of cells is well inside the bound of 1.38 mm2, so we keep BANDS = 3. All three counts stay below the ceiling of 180,000 cells that the limits allow for the synthesized netlist.

The slack figures come from ideal clocks and a fan-out wire model, before any repair. The worst paths at every band count run from each filter's bank select register through its fan-out tree and the bank multiplexer into the first multiply stage, and from the updater's rotation operands into the CORDIC. Both are fixed in the RTL: the mark now runs one cycle ahead of its sample so that the multipliers read a plain register, and the CORDIC input is registered (see the run record of the timing fix).

The BANDS = 2 and 4 netlists were made in a scratch folder from a copy of the RTL with the package changed, and were not placed.
