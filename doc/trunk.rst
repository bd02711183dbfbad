Clock trunk as built
====================

core_clk enters at the north edge centre, passes its scan mux and a BUFx24
root buffer under the pin, and runs south as one trunk to the packer band.
There the packer gate, the ungated tap and an east and a west branch hang on
it. The slice gates sit on the branches, and each bank gate on a tap at the
mouth of its column. Slice and packer gates are ICGx5, bank gates ICGx3, and
each bank gate drives its four SRAM clock pins through one BUFx16f. The
trees below the gates are built by net. After routing, the final stage
trims each region's mean to 350 ps at the slow corner on the extracted
layout by swapping the flavour of that region's clock cells, which leaves
the wires as they are.

The figures below come from the clock report of the clean build of commit
3f17a30 (build/alt2, ``make clock-report``), on the routed layout with its
extracted parasitics. The limits are judged at the slow corner, where the
port budgets are specified. Sinks are flop and latch clock pins and the
SRAM clock pins.

.. list-table:: core_clk per region
   :header-rows: 1

   * - region
     - sinks
     - SS mean (ps)
     - SS min to max (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - banks 0 to 7 (SRAM pins)
     - 4 each
     - 347.7 to 351.4
     - 332.1 to 367.1
     - 29.0 to 32.2
     - 228.3 to 231.5
     - 28.0 to 31.0
   * - packer
     - 9,412
     - 345.5
     - 332.9 to 366.3
     - 33.4
     - 225.8
     - 23.2
   * - slice 0
     - 2,672
     - 354.2
     - 351.6 to 356.7
     - 5.1
     - 232.7
     - 6.1
   * - slice 1
     - 2,672
     - 347.6
     - 340.4 to 350.2
     - 9.8
     - 227.6
     - 7.3
   * - slice 2
     - 2,671
     - 352.8
     - 349.4 to 355.6
     - 6.2
     - 232.0
     - 5.2
   * - slice 3
     - 2,671
     - 350.1
     - 347.2 to 352.6
     - 5.3
     - 229.8
     - 6.4
   * - ungated branch
     - 108
     - 351.5
     - 339.6 to 356.2
     - 16.6
     - 223.5
     - 10.2
   * - all
     - 20,238
     - 348.5
     - 332.1 to 367.1
     - 35.0
     - 228.3
     - 33.0

No sink lies outside 320 to 380 ps at SS. The share of core_clk flops
behind the 13 regional gates is 99.5% (20,098 of 20,206). fab_clk reaches
its 294 sinks in 204.3 to 226.4 ps at SS (22.1 ps skew) and 125.7 to
137.7 ps at FF (12.0 ps skew).

The about 30 ps inside each bank is the spread between the lower and the
upper macro on one bank buffer. It is within the skew limit and not yet
balanced.
