Placement with repair and scan stitching
========================================

Run: ``make check-floorplan`` on the LANES = 2 netlist of commit 53acff2
(105,870 cells), floorplan and placement scripts of commit 63c9a8e, four
threads. Timing is at the slow corner in mode func with ideal clocks, scan
flops, clock gates, 5% derates and the specification's uncertainty.

The first placement (commit 4386803) had no repair at all and read
-442 ps. Its worst path was one weak inverter driving the SRAM read bus
into the drain FIFO with a 665 ps slew.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
   * - timing-driven placement after stitching
     - -338.3
     - -239.1
   * - ports buffered, design repair
     - -320.6
     - -231.1
   * - setup repair
     - -81.0
     - -11.1
   * - detailed placement
     - -148.9
     - -37.0
   * - second setup repair and legalization
     - -20.9
     - -0.13

Diagnosis of the step back at detailed placement: the first repair put
buffers on the long SRAM-to-drain read wires straight across the bank
array, where there are no rows, and legalization moved them up to 45 um.
A second repair from legal places recovers the loss, so the flow runs
repair twice.

What is left is logic depth. The 18 worst paths all run inside the slices:
the beat position register through the element select, the 48-bit
subtract, zigzag and group count into a lane's symbol registers (17 to 21
gates, 470 to 540 ps of gates), and two mask coder stages at +7 to +9 ps.
Commit ffacfbd gives each lane its own copy of the beat position to cut
the select's fan-out; the deeper fix (selecting a lane's elements one
stage earlier) is not made yet.

Global route trial (layers M2 to M7): overflow 0 in every band. Usage is
59.6% over the banks, 44.7% in the packer band, 43.0% in the drain band
and 31.9% in the slices, so the packer band holds the crossbar as R9
required.

.. code-block:: text

   Timing after second repair: WNS -20.9 ps, TNS -127 ps
   Design area 39628 um^2 63% utilization.
   Congestion in the packer band (y 99.5 to 141.5 um): usage 44.7% of capacity, overflow 0 tracks

Scan: 16 chains of 1,282 flops, falling-edge flops first in each, 46
lockup latches (DLLx1) where a chain passes between clock trees, no chain
ending on a synchronizer's first stage. The scan_en tree has 418 buffers
in 19 levels and is not yet timed in shift mode. SLVT is 10.3% of cells and
utilization 63.1% (cells, taps and macros over the core).

Not run here: hold repair, the clock tree, routing.
