VTE integration notes
=====================

The vector trace encoder is one hard block, ``vte``, placed sixteen times on
the die, each copy between its cluster's four cores (north) and its mesh
stop (south). These notes give what chip integration needs to place, power,
clock, time and test it. Ports, registers and ring packets are defined in
the VTE interface notes, and reset behaviour in the specification
(Crediton-VTE vector trace encoder), sections Resets and Clocks and modes.

Unless a table names another run, every figure comes from the release
run of release 1.0, commit 64dfc67 (``make signoff SIGNOFF_ARGS=--release``
in a fresh checkout, which ended in SIGNOFF PASS; runs/signoff-release.rst),
and from the make target named with it.

Release 1.1 (commit 3d0deaf) is this layout with ECO 1, eight gates added
inside the word assemblers (ECO 1: sync item spacing). Its views come from
``make BUILD=build/eco1 LAYOUT=eco1 RELEASE_BUILD=build handoff`` in
build/eco1/handoff at commit 3d0deaf or 635922f, with the same files as
below. Later commits lay out the repaired RTL from RTL; its views, from
``make handoff``, are not released, and their figures are not given here
until its sign-off ends (the README, The layout of rtl/). Its release run
(``make signoff-eco1 SIGNOFF_ARGS=--release``, SIGNOFF PASS) gave the same
pins, outline, grid, scan chain order and clock report as release 1.0,
and the same read-back gaps (1.2 ps at SS, 0.3 ps at FF). Three figures
moved: the worst hold slack, +2.0 ps instead of +1.5 ps (the same core
input in shift at FF); power 120.62 mW instead of 120.05 mW; the VSS IR
drop 3.32 mV instead of 3.30 mV (0.47%). The hand-off SDC of release 1.1
resolves the port budgets against another reference register, since the
register nearest the mean arrival differs on the ECO's layout: at SS
g_core[1].u_slice.u_mask_coder.s1_group_count[31], 310.6 ps early and
366.9 ps late, against 309.4 and 368.1 in the table below, so its written
budgets differ from release 1.0's by up to 1.3 ps (under 0.1 ps at TT and
FF). make handoff-sdc found every port of both modes at each corner
reading the committed constraints' slack.

ECO 2 (commit 90ae3cd; ECO 2: setup and hold margin) is release 1.1's
layout with the bank clock trunks trimmed again, 14 clock buffers in front
of drain memory registers, hold cells behind the core inputs and repair.
It is not a release: its release run of commit 9004f4e passed every
check but the sign-off's record (the README, Closed and open). Its views
come from ``make BUILD=build/eco2 LAYOUT=eco2 RELEASE_BUILD=build
handoff`` after ``make eco2``, at commit 635922f; in its record run and again in its release
run they were built, equal byte for byte, and read back within 1.3 ps at
SS and 0.3 ps at FF, with the same pins, outline, grid and scan chain
order. Figures that move for a level above: the block's own margins
(setup +22.2 ps at SS, hold +5.9 ps at FF in shift), the SRAM clock pins
8 to 15 ps earlier, core_clk insertion 334.8 to 376.4 ps at SS on
sign-off's parasitics (Clock trunk as built, ECO 2 layout), fab_clk
insertion 266.3 ps at SS, power 121.42 mW, and the hand-off SDC. Its port
budgets count from the register nearest the mean arrival of ECO 2's
layout, at SS g_core[1].u_slice.u_mask_coder.s1_pred[30], 315.4 ps early
and 372.2 ps late (310.6 and 366.9 ps on release 1.1). Compared file by
file with release 1.1's views from its release run, its written budgets
differ by up to 5.3 ps on the core ports, 4.3 ps on the drain ports and
0.1 ps on the ring ports in func, and by up to 8.0 ps on the scan ports
in shift, at SS (5.2, 3.1, 0.04 and 7.0 ps at TT; 5.1, 3.1, 0.07 and
7.1 ps at FF). make handoff-sdc found every port of both modes at each
corner reading the committed constraints' slack.

Hand-off set
------------

``make handoff`` gathers the set in build/handoff.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vte.gds``
     - layout, cells and SRAMs merged
   * - ``vte.lef``
     - abstract: outline, signal pins, supply pins, obstructions
   * - ``vte_ss.lib``, ``vte_tt.lib``, ``vte_ff.lib``
     - timing model at each corner, each written in a session with that
       corner alone
   * - ``vte.v``, ``vte.spef``
     - routed netlist and its parasitics, for flat timing
   * - ``func_ss.sdc`` and so on
     - constraints of modes func and shift at each corner, with every port
       budget written as a figure (see Port budgets)
   * - ``scan_chains.txt``
     - scan chain order, one flop or lockup latch a line

The SDC files read on their own. The committed constraints count port
budgets from the mean clock arrival of the layout through a helper of the
project's sign-off, which chip integration does not have, so
``make handoff-sdc`` writes each budget plus that corner's arrival as a plain
figure and checks that every port then reads the committed slack.

The Liberty models are written from constraints without the input driving
cell, because that cell's delay would otherwise be counted into every arc.
The top must give its own drivers. The models' arcs carry no derate, so the
top's derates apply to them as to any cell: the hand-off SDC sets the
block's own (0.95 early and 1.05 late on cells and wires). Read back under a
one-instance wrapper with the hand-off SDC of func, the models' port slacks
match the router's flat reading within 1.2 ps at SS and 0.3 ps
at FF (run record Hand-off SDC and read-back of the views). Without the
derates the outputs read 7 to 40 ps better than the flat paths.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - block
     - 352.35 x 181.98 um (64,121 um2), origin at the south-west corner
   * - core
     - 350.19 x 179.82 um, 1.08 um inside the outline on every side
   * - signal layers
     - M1 to M7, obstructed over the whole block except a band of 2 um
       along the edge that holds the shapes around the pins
   * - M8
     - the block's east-west supply straps, which are supply pins
   * - M9
     - the block's north-south supply straps, which are supply pins

The top places no cells and routes no wire on M1 to M7 over the block.
Top-level signal wires may cross it on M8 and M9 between the block's
straps. The
band of 2 um is detailed only so that the top's router reaches the pins,
not for routing along the edge.

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep, on M5 on the north and
south edges and on M4 on the west edge. The east edge has no pins. The
positions below are pin centres, measured from the block's west edge
(north, south) or south edge (west). Within a span, bits of different buses
interleave as the pin placer put them. The LEF gives each pin exactly.

.. list-table:: North edge, M5, west to east
   :header-rows: 1

   * - ports
     - span (um)
   * - ``cpu0_*`` (536 pins, as each core)
     - 2.124 to 63.756
   * - ``cpu1_*``
     - 89.676 to 168.300
   * - ``core_clk``
     - 173.196
   * - ``core_rst_n``
     - 179.148
   * - ``cpu2_*``
     - 190.476 to 262.668
   * - ``cpu3_*``
     - 292.620 to 350.220

.. list-table:: South edge, M5, west to east
   :header-rows: 1

   * - ports
     - span (um)
   * - ``fab_clk``, ``drain_ready``, ``drain_valid``, ``fab_rst_n``
     - 136.236, 136.332, 136.428, 136.524
   * - ``drain_data[255:0]``
     - 136.620 to 216.108

.. list-table:: West edge, M4, south to north
   :header-rows: 1

   * - ports
     - span (um)
   * - ``ring_clk``, ``scan_clk``
     - 107.340, 107.436
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - 108.396 to 109.644
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - 108.876 to 110.604
   * - ``ring_rst_n``
     - 111.660
   * - ``scan_in[15:0]``
     - 100.716 to 179.724
   * - ``scan_out[15:0]``
     - 110.028 to 111.564
   * - ``scan_mode``, ``scan_en``
     - 117.516, 179.820

``make readback`` prints this map from the LEF (readback_ss.txt).

Supplies
--------

The block has one supply, VDD and VSS, with no power switch and no second
domain. Its grid runs to M9, and its M8 and M9 straps are the supply pins,
in VSS and VDD pairs at a pitch of 21.6 um on each layer. The chip grid
over the block must meet them with this pitch and offset.

.. list-table:: Supply pins (from the block's south-west corner)
   :header-rows: 1

   * - layer
     - net
     - strap centres (um)
     - width
     - extent
   * - M9, north-south
     - VSS
     - x = 5.08 + 21.6 k, k = 0 to 16 (17 straps)
     - 1.6 um
     - y 1.071 to 180.909
   * - M9
     - VDD
     - x = 8.28 + 21.6 k, k = 0 to 15 (16 straps)
     - 1.6 um
     - y 1.071 to 180.909
   * - M8, east-west
     - VSS
     - y = 5.08 + 21.6 k, k = 0 to 8 (9 straps)
     - 1.6 um
     - x 1.08 to 351.48
   * - M8
     - VDD
     - y = 8.28 + 21.6 k, k = 0 to 7 (8 straps)
     - 1.6 um
     - x 1.08 to 351.27

Every copy is placed with its west edge 5.08 um west of a VSS strap of the
chip's M9 grid, which must have VDD 3.2 um east of each VSS strap and a
pitch of 21.6 um (or a multiple of it, with the block's remaining pins left
unconnected, which the IR figure below does not cover). A chip grid that
ends on M8 joins the block's M8 pins in the same way, with the block's
south edge 5.08 um south of a VSS strap. Chip wiring on M8 or M9 over the
block keeps to the gaps between the straps.

.. list-table:: Supply figures (release run of release 1.0)
   :header-rows: 1

   * - figure
     - value
   * - power, workload test, mode func, TT
     - 120.05 mW (each SRAM taken at 1.5 mW, an estimate; sign-off power)
   * - static IR drop, VDD
     - 0.51% (3.56 mV), against the block's limit of 3%
   * - static IR drop, VSS
     - 0.47% (3.30 mV)

The drop was taken with every M9 pin held ideally at its rail over its whole
length (sign-off feeds a net over its pins on their highest layer), so the
chip grid's own drop to those pins comes on top of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - uncertainty setup, hold
     - sinks
   * - core_clk
     - 680 ps
     - north, 173.196 um
     - 20 ps, 8 ps
     - slices, packer, SRAMs, FIFO write side
   * - fab_clk
     - 1000 ps
     - south, 136.236 um
     - 30 ps, 8 ps
     - FIFO read side, drain output stage
   * - ring_clk
     - 5000 ps
     - west, 107.340 um
     - 100 ps, 8 ps
     - ring node
   * - scan_clk
     - 10 ns
     - west, 107.436 um
     - 100 ps, 8 ps
     - every flop, shift mode only

The three functional clocks are asynchronous to each other. The tree inside
the block starts at each clock pin. The port budgets count from the
register nearest the mean arrival of each tree (the reference register of
the hand-off SDC). The table gives its rising arrival, early and late, with
the sign-off derates (0.95 and 1.05) and without them, and the mean arrival
over all registers, each register taken midway between its early and late
arrival.

.. list-table:: Clock arrival at the registers (ps, make handoff-sdc, latency tables)
   :header-rows: 1

   * - clock
     - corner
     - reference early, late
     - underated early, late
     - mean over registers
   * - core_clk
     - SS
     - 309.4, 368.1
     - 325.7, 350.6
     - 338.8
   * - core_clk
     - TT
     - 243.3, 285.6
     - 256.1, 272.0
     - 264.4
   * - core_clk
     - FF
     - 206.4, 241.4
     - 217.3, 229.9
     - 223.9
   * - fab_clk
     - SS
     - 222.9, 261.1
     - 234.6, 248.7
     - 243.1
   * - fab_clk
     - TT
     - 170.2, 199.8
     - 179.2, 190.2
     - 182.0
   * - fab_clk
     - FF
     - 135.3, 157.8
     - 142.4, 150.3
     - 147.9
   * - ring_clk
     - SS
     - 108.9, 133.8
     - 114.7, 127.5
     - 121.4
   * - ring_clk
     - TT
     - 81.4, 99.6
     - 85.6, 94.8
     - 90.5
   * - ring_clk
     - FF
     - 66.2, 80.9
     - 69.7, 77.0
     - 73.6
   * - scan_clk (shift)
     - SS
     - 417.1, 493.1
     - 439.1, 469.6
     - 455.1
   * - scan_clk (shift)
     - TT
     - 320.7, 377.7
     - 337.6, 359.7
     - 349.2
   * - scan_clk (shift)
     - FF
     - 267.6, 313.8
     - 281.7, 298.9
     - 290.7

The core port budgets assume that the cores clock their port registers
350 ps after the common core_clk source, the insertion that the block's own
tree targets (320 to 380 ps at SS, without derates). The chip's core_clk
distribution must bring the block's core_clk pin and the cores' tree roots
to that relation. The clock report (``make clock-report``) reads the late
analysis without derates and gives a mean of 347.9 ps over all
20,238 core_clk sinks at SS, which agrees with the reference register's
underated late arrival above within a few ps. The mean in the last column
is lower because each register counts midway between its early and late
arrival, and the early analysis reads about 25 ps earlier than the late
one even without derates. The top should take the hand-off SDC's figures,
which are the ones its port budgets count from. fab_clk and the mesh stop,
and ring_clk between ring nodes, are balanced by the top in the same way
against the arrivals above.

Port budgets
------------

Each budget is the time that the outside of the block takes, counted from
the mean arrival of the port's clock at the block's registers. The hand-off
SDC writes it as a figure against the clock edge at the block's pin: an
input's -max is the budget plus the late arrival of the table above, and an
output's -max is the budget less the early arrival (core inputs at SS: 300 +
368.1 = 668.1 ps).

.. list-table:: Mode func (committed constraints and sign-off limits)
   :header-rows: 1

   * - ports
     - clock
     - input max, min
     - output max, min
   * - ``cpuN_trace_*``, ``cpuN_addr_*`` inputs
     - core_clk
     - 300, 0 ps
     -
   * - ``cpuN_trace_ready``, ``cpuN_addr_ready``
     - core_clk
     -
     - 310, 0 ps
   * - ``drain_ready``; ``drain_valid``, ``drain_data``
     - fab_clk
     - 500, 0 ps
     - 500, 0 ps
   * - ``ring_in_*``; ``ring_out_*``
     - ring_clk
     - 2200, 0 ps
     - 2200, 0 ps
   * - ``scan_in``; ``scan_out``
     - core_clk
     - 50, 0 ps
     - 50, 0 ps
   * - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - none
     - asynchronous, one period of the own clock to the synchronizer
     -

Every input is driven by a BUFx4_ASAP7_75t_L in the constraints. Every
output drives 8 fF, except ``cpuN_trace_ready`` and ``cpuN_addr_ready`` at
4 fF. A top that drives or loads the ports harder must time them again with
its own figures.

An output read with the hand-off SDC shows up to 50 ps less slack than with
the committed constraints, because the committed ones credit the clock path
that the launching register shares with their reference register
(reconvergence pessimism removal), which has no counterpart outside the
block. The hand-off figures are the ones to meet.

Inside the block, sign-off leaves +5.1 ps of setup slack at SS (an SRAM
read into the drain's memory, which rests on the typical-only SRAM view)
and +1.5 ps of hold slack (a core input in shift at FF), the worst over
both modes and all three corners.
Hold read by flat timing at a top, with its own clock arrivals and
parasitics, can come out a few ps worse than the block alone, so the top
should time the block flat from the hand-off netlist and SPEF as well as
through the model.

Resets and power-up
-------------------

Each domain has its own active-low asynchronous reset pin, synchronized
inside the block. The clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - core_rst_n
     - 16 core_clk cycles
   * - fab_rst_n
     - 16 fab_clk cycles
   * - ring_rst_n
     - 8 ring_clk cycles

At power-up the supply comes up first with all three resets asserted and
all three clocks running. The resets are held together for their minimum
times, and core_rst_n and fab_rst_n are released no earlier than
ring_rst_n, since the core_clk side takes its CONTROL copy from the ring
node. After that each reset may be asserted alone, with the effects given in
the specification, section Resets. scan_mode, scan_en and scan_clk are held
at 0 in functional operation.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each holds
1,284 or 1,285 scan flops, 20,552 in all, with falling-edge flops at the
head of each chain and 44 lockup latches where chains pass between clock
trees (make readback, readback_ss.txt, from scan_chains.txt). The order is
that of scan_chains.txt in the hand-off set.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - functional operation
   * - ``scan_mode``
     - 1: scan_clk drives every tree, the regional clock gates pass
     - 0
   * - ``scan_en``
     - 1: scan flops take their scan input
     - 0
   * - ``scan_clk``
     - 10 ns period from the tester
     - 0
   * - ``core_clk``, ``fab_clk``, ``ring_clk``
     - held at 0
     - running

The tester is taken to drive every input and strobe every output within
2 ns of the scan_clk edge, counted from the mean scan_clk arrival at the
registers (mode shift in the committed constraints). Only shift is
constrained and signed off. Capture with the functional clocks is not
timed.

Register ring
-------------

The ring passes bytes from node to node on ring_clk, one cycle in each
node. ``ring_out_*`` of one copy drives ``ring_in_*`` of the next, both on
the west edge, so the top routes each hop from one block's west edge to the
next one's. A hop has the ring budgets above (2.2 ns each side of a 5 ns
period). Packets, addressing by hop count and the register map are in the
VTE interface notes, sections Ring packets and Registers.

What the block needs
--------------------

From each core:

* The trace and address ports as valid/ready at a rising core_clk edge, with
  the inputs held until ready is seen.
* Its inputs within 300 ps of the mean core_clk arrival and held until
  that arrival (minimum budget 0 ps), its capture of ready within 310 ps,
  and its port registers clocked 350 ps after the common source.

From the mesh stop:

* fab_clk at 1000 ps and fab_rst_n.
* drain_ready within 500 ps of the mean fab_clk arrival, and the capture of
  drain_valid and drain_data within 500 ps. The drain holds a word until
  drain_ready takes it.

From the chip:

* core_clk at 680 ps, ring_clk at 5000 ps and the three resets in the
  order above.
* The chip grid on the block's M9 (or M8) supply pins, and no M1 to M7
  wiring over the block.
* The ring hops to the neighbouring copies, and the scan ports to the
  tester.
