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
region's clock cells, which leaves the wires as they are. Balance and trim
read the arrival without the constraints' derates, which are analysis
margins.

The figures below come from the clock report (``make clock-report``) of
the release run of release 1.0, commit 64dfc67 (``make signoff
SIGNOFF_ARGS=--release`` in a fresh checkout, which ended in SIGNOFF PASS),
on the routed layout with its
extracted parasitics. Insertion and skew are read without derates, pulse
width with them. The limits are judged at the slow corner, where the port
budgets are specified. Sinks are flop and latch clock pins and the SRAM
clock pins. The SRAM's timing view is typical only, so figures at its pins
are estimates.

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
     - 358.2 to 361.1
     - 343.9 to 375.4
     - 27.4 to 29.2
     - 234.0 to 239.2
     - 26.5 to 28.1
   * - packer
     - 9,412
     - 346.2
     - 330.8 to 365.9
     - 35.0
     - 226.5
     - 26.2
   * - slice 0
     - 2,672
     - 350.8
     - 346.5 to 353.9
     - 7.4
     - 229.7
     - 6.6
   * - slice 1
     - 2,672
     - 347.3
     - 344.7 to 349.8
     - 5.2
     - 229.6
     - 5.8
   * - slice 2
     - 2,671
     - 350.7
     - 348.5 to 352.3
     - 3.7
     - 233.2
     - 5.0
   * - slice 3
     - 2,671
     - 348.2
     - 345.5 to 351.1
     - 5.6
     - 229.8
     - 5.5
   * - ungated branch
     - 108
     - 347.9
     - 337.3 to 358.5
     - 21.2
     - 226.1
     - 14.5
   * - all
     - 20,238
     - 347.9
     - 330.8 to 375.4
     - 44.6
     - 228.6
     - 35.7

No sink lies outside 320 to 380 ps at SS. The share of core_clk flops
behind the 13 regional gates is 99.5% (20,098 of 20,206). fab_clk reaches
its 294 sinks in 225.9 to 256.9 ps at SS (31.0 ps skew) and 138.4 to
158.7 ps at FF (20.3 ps skew). SLVT cells are 20.1% of all cells.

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
     - 348.9, 329.8
     - 264.5 (need 66.9, 65.2)
     - 343.7, 335.2
     - 298.8
   * - slice gate outputs
     - 351.0 to 351.4, 327.3 to 327.7
     - 280.8
     - 346.6 to 347.0, 331.6 to 332.1
     - 304.9
   * - bank gate outputs
     - 356.9 to 358.8, 319.5 to 321.5
     - no limit behind them
     - 347.7 to 348.2, 330.3 to 330.9
     - no limit behind them
   * - SRAM clock pins (estimate)
     - 352.5 to 354.5, 324.1 to 326.2
     - no limit
     - 346.7 to 347.1, 331.2 to 331.8
     - no limit
   * - gate clock inputs
     -
     - 283.9 (bank 6)
     -
     - 313.4 (bank 4)
   * - flop clock pins behind the gates
     -
     - 261.3
     -
     - 294.7

ECO 2 layout
------------

ECO 2 (ECO 2: setup and hold margin) trims each bank region again to its
360 ps mean, now on the parasitics that sign-off extracts, by flavour swaps
of the bank trunks' own clock cells (22 cells in all), and hangs 14 added
buffers on the packer gate's leaf nets in front of 55 drain memory
registers. The figures below come from make clock-report on the ECO 2
build of commit 90ae3cd, read with OpenROAD's extraction, which equals
sign-off's. ECO 2's release run (commit 9004f4e) rebuilt the same layout
and wrote the same clock report byte for byte. The release 1.0 figures above were read with the router's own
extraction; on sign-off's, release 1.1's SRAM clock pins reach 385.8 ps at
SS.

.. list-table:: core_clk per region, ECO 2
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
     - 354.5 to 359.7
     - 340.2 to 374.4
     - 28.3 to 29.8
     - 236.8 to 246.4
     - 27.3 to 28.6
   * - packer (drain buffers included)
     - 9,412
     - 347.7
     - 334.8 to 376.4
     - 41.6
     - 228.6
     - 32.5
   * - slice 0
     - 2,672
     - 356.5
     - 352.9 to 359.1
     - 6.2
     - 235.0
     - 6.5
   * - slice 1
     - 2,672
     - 352.5
     - 350.3 to 355.0
     - 4.7
     - 234.6
     - 5.9
   * - slice 2
     - 2,671
     - 360.2
     - 358.2 to 361.9
     - 3.8
     - 241.9
     - 5.2
   * - slice 3
     - 2,671
     - 357.5
     - 354.7 to 360.4
     - 5.6
     - 238.3
     - 5.6
   * - ungated branch
     - 108
     - 351.6
     - 341.4 to 362.4
     - 21.0
     - 229.9
     - 15.3
   * - all
     - 20,238
     - 352.5
     - 334.8 to 376.4
     - 41.6
     - 233.3
     - 42.0

No sink lies outside 320 to 380 ps at SS. The gated share is unchanged at
99.5%. fab_clk reaches its sinks in at most 266.3 ps at SS (37.4 ps skew)
and 166.0 ps at FF (25.3 ps skew). Pulse width slack is at least 260.9 ps
at SS and 294.6 ps at FF behind the gates. SLVT cells are 24.7% of all
cells.
