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
layout (360 ps for the bank regions, whose half-cycle address and data
paths into the SRAMs need the later edge) by swapping the flavour of that
region's clock cells, which leaves the wires as they are.

The figures below come from the clock report (``make clock-report``) of
the clean build of commit 4e702da, run by ``make signoff`` in a fresh
checkout, on the routed layout with its extracted parasitics. The limits
are judged at the slow corner, where the port budgets are specified. Sinks
are flop and latch clock pins and the SRAM clock pins. The SRAM's timing
view is typical only, so figures at its pins are estimates.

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
     - 358.7 to 360.2
     - 343.4 to 376.1
     - 28.7 to 30.8
     - 235.2 to 242.1
     - 27.8 to 29.6
   * - packer
     - 9,412
     - 350.4
     - 334.1 to 376.5
     - 42.4
     - 229.8
     - 31.1
   * - slice 0
     - 2,672
     - 350.9
     - 346.2 to 354.6
     - 8.4
     - 230.4
     - 7.3
   * - slice 1
     - 2,672
     - 348.1
     - 345.0 to 351.2
     - 6.2
     - 231.1
     - 6.6
   * - slice 2
     - 2,671
     - 352.9
     - 350.6 to 354.7
     - 4.1
     - 235.3
     - 5.4
   * - slice 3
     - 2,671
     - 349.5
     - 346.4 to 352.4
     - 6.0
     - 231.4
     - 5.8
   * - ungated branch
     - 108
     - 349.1
     - 336.2 to 358.4
     - 22.2
     - 227.6
     - 13.6
   * - all
     - 20,238
     - 350.4
     - 334.1 to 376.5
     - 42.4
     - 231.0
     - 37.3

No sink lies outside 320 to 380 ps at SS. The share of core_clk flops
behind the 13 regional gates is 99.5% (20,098 of 20,206). fab_clk reaches
its 294 sinks in 243.9 to 272.6 ps at SS (28.7 ps skew) and 149.7 to
169.0 ps at FF (19.3 ps skew). SLVT cells are 23.5% of all cells.

The about 30 ps inside each bank is the spread between the lower and the
upper macro on one bank buffer. It is within the skew limit and not
balanced further.

Pulse width
-----------

The report takes the high and low pulse that reaches each regional gate
output and each SRAM clock pin, both edges from the late analysis or both
from the early one, and compares it with the largest Liberty
min_pulse_width of the cells behind it. The SRAM view gives no such limit,
so its pins are listed and not judged.

.. list-table:: Pulse width at core_clk 680 ps (ps)
   :header-rows: 1

   * - point
     - SS high, low
     - SS worst slack
     - FF high, low
     - FF worst slack
   * - packer gate output
     - 346.4, 329.6
     - 264.3 (need 66.9, 65.3)
     - 341.2, 336.0
     - 299.5
   * - slice gate outputs
     - 349.5 to 349.7, 328.9 to 329.0
     - 282.4
     - 346.4 to 346.8, 331.7 to 332.2
     - 305.4
   * - bank gate outputs
     - 354.9 to 356.5, 322.0 to 323.6
     - no limit behind them
     - 347.4 to 348.1, 330.5 to 331.2
     - no limit behind them
   * - SRAM clock pins (estimate)
     - 350.4 to 352.2, 326.6 to 328.3
     - no limit
     - 346.4 to 347.1, 331.3 to 332.1
     - no limit
   * - gate clock inputs
     -
     - 224.0 (packer)
     -
     - 230.1 (packer)
   * - flop clock pins behind the gates
     -
     - 260.9
     -
     - 294.9
