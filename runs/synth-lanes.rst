First synthesis and the LANES choice
====================================

Synthesis of the whole block at 680 ps, slow corner, LVT with SLVT
allowed, register policy keep, two and three threads. Counts are from the
project's cell count script on the synthesized netlist. The 32 SRAM macros
are counted apart.

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 4
     - LANES = 2
   * - core slice (each of 4)
     - 19,001
     - 14,861
   * - word assembler (each of 4)
     - 5,648 to 5,705
     - 5,674 to 5,730
   * - packer
     - 14,764
     - 14,787
   * - drain
     - 8,163
     - 8,154
   * - ring node
     - 564
     - 567
   * - clock control and top
     - 104
     - 105
   * - total standard cells
     - 122,316
     - 105,870
   * - SLVT share
     - 12.3%
     - 11.5%
   * - synthesis estimate of the worst slack with layout
     - -3 ps
     - -24 ps

Decision: LANES = 2, which is nearer the planned 80,000 cells (25,900
above against 42,300). Both values give one address per lane per cycle.
The block stays about a third above the plan's estimate. The plan counted
the slices low, and the drain's eight 256-bit FIFO words alone are 2,048
flops. Nothing was padded or cut.

The synthesis slack figures come from the tool's own estimate with ideal
clocks, before placement. At LANES = 2 its latest path runs from an
assembler's word valid register into the packer's free-word count. Placed
timing is in the placement record.
