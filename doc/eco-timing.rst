ECO 2: setup and hold margin
============================

Release 1.1 is signed off with +5.1 ps of setup (func, SS) and +2.0 ps of
hold (shift, FF). A top level that places the block with its own wires,
derates and clock arrival has nothing left to absorb at those figures.
ECO 2 buys margin at the same clock, function, outline and pins, as a
timing ECO on release 1.1's routed database (ECO 1's layout). It changes no
RTL: only buffers are added and cells resized. Cells that keep their size
stay in place, but for the neighbours that the repair shifts as it
legalises each new or resized cell (478 cells, most by one site; Flow).

Targets
-------

The targets are the project's, in sign-off's reading, and stand as goals in
signoff/vte_eco2.toml:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 2 target
   * - setup, func at SS
     - +5.06 ps
     - at least +20 ps
   * - setup, shift at SS
     - +568 ps
     - at least +20 ps
   * - hold, func at SS and FF
     - +27.5 ps, +5.7 ps
     - at least +5 ps
   * - hold, shift at SS and FF
     - +27.5 ps, +2.0 ps
     - at least +5 ps

Every target that release 1.1 meets holds on the ECO 2 layout as well and
is measured again there: core_clk insertion 320 to 380 ps at every sink,
skew, fab_clk, the 13 regional gates and their share, gating checks and
pulse width, SLVT share, IR drop, die area, layers, router DRC and
equivalence with the patched RTL of release 1.1.

Where the margin goes
---------------------

Every endpoint of sign-off's timing of release 1.1 (the release
run of commit 3d0deaf, its sta.tsv and path reports for func and shift at
SS and FF) was read, grouped by the unit and clock region of launch and capture.
The counts below are sign-off's. scripts/eco2_paths.tcl gives the same
grouping in the router's timer or in OpenROAD's.

.. list-table:: Release 1.1 endpoints near the targets, sign-off's reading
   :header-rows: 1

   * - check
     - launch to capture
     - endpoints
     - worst
   * - setup, func SS, under 30 ps
     - SRAM banks 7, 6, 0 (and 2, 5) to the drain's memory
     - 223
     - +5.1 ps
   * -
     - core inputs to the slices' registers
     - 15
     - +19.6 ps
   * -
     - inside slices 0 to 3
     - 20
     - +22.8 ps
   * - hold, shift FF, under 5 ps
     - core inputs (cpu2 and cpu3 above all) to the skid entries
     - 289 (576 under 7 ps)
     - +2.0 ps
   * - hold, func FF, under 8 ps
     - word assembler 2 to slice 2
     - 1
     - +5.7 ps

No other check lies within reach of the targets. Shift setup is +568 ps,
func and shift hold at SS +27.5 ps, and the SRAM write paths (packer to
SRAM pins, launched on the falling edge) +37.5 ps at the worst (bank 7).

SRAM read path
~~~~~~~~~~~~~~

The worst path runs from bank 6's lower macro through the read mux into
u_drain.memory[814]. Its SRAM clock pin sees core_clk at 404 ps (late,
with the constraints' derates), through clk_core_east, three delay buffers
of the bank trunk, bank gate 11 and a BUFx16f that drives the four macros
of the bank with 109 fF (45 ps of wire to the lower macro, 123 ps of slew).
The drain's register is clocked at 315 ps (early) through the packer
gate's tree. Launch less capture is therefore 89 ps, 15 ps of it the
pessimism that the common trunk removes again. The SRAM takes 240 ps to
rd_out (typical view with the 10% derate), the read mux and its wire
about 325 ps more. The mux chain is AO22x2, AO221x1, OR3x1, a BUFx4f with
fanout 9 over about 100 um and an LVT AO32x1 at the drain's west end
(110 ps, for its 71 ps input slew). 250 of these read endpoints lie under
30 ps in sign-off's reading (249 in the router's), in the banks on the far
east and west columns, whose macros sit farthest from the drain.

The clocks are as the trunk was built (Clock trunk as built): the bank regions
are trimmed to 360 ps and the packer region to 350 ps at SS without
derates, because the half-cycle write paths from the packer into the
SRAMs need the later SRAM edge. That leaves the read path, which spends a
whole period, with the later launch. The memory registers are the only
capture side of these paths.

The record "SRAM read path: setup lost since commit 4e702da" left open what in the tree stage made this
endpoint about 10 ps worse before repair. It was not found: the
comparison needs the tree stage of two builds, which this ECO does not
rebuild, and the fix below does not depend on it.

Core input hold in shift
~~~~~~~~~~~~~~~~~~~~~~~~

In shift every register is clocked from scan_clk through the clock muxes,
and the tester's inputs count from scan_clk's mean arrival over all three
trees. On every core input path sign-off reads shift hold at FF 11.75 ps
below func hold at FF (4,211 endpoints, within 0.001 ps). scan_clk reaches
each of these registers a constant 70.09 ps after core_clk does, while the
mean arrival that the inputs count from moves by less. The worst such path
(cpu2_addr_data[164] to g_core[2].u_slice.u_addr_skid.entry[1][164]) is
the input buffer, one hold cell and the skid's AO32 mux, 70 ps in all at
FF. Every one of the 289 endpoints under 5 ps has at least 91 ps of func
setup at SS.

SRAM clock pins and the insertion window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of this design found that release 1.1's clock report, which
passed with the latest sink at 375.4 ps, was read with the router's own
parasitics. On sign-off's parasitics 11 SRAM clock pins of release 1.1
lie at 380.4 to 385.8 ps at SS, outside the 320 to 380 ps window (the
latest is bank 4's lower macro). The bank regions were trimmed to their
360 ps target on the router's extraction, which reads the east trunk
about 9 ps fast, so on sign-off's parasitics their means sit at 368 to
374 ps. The skew limit still holds there (51.0 ps).

The router's timer
~~~~~~~~~~~~~~~~~~

Three differences between the router's timer and sign-off had to be
settled before any figure of it could steer the ECO.

* Parasitics. The router's own extraction read the SRAM read paths of
  release 1.1 5 to 10 ps faster than sign-off (its clk_core_east stage
  alone 9 ps faster at SS). OpenROAD's extractor, run on the routed DEF
  with the platform's via resistances and the rules' first model
  (flow/extract.tcl), gave a SPEF equal to sign-off's byte for byte, the
  date aside. With it the router's timer read +5.06 ps setup and +5.7 ps
  func hold at FF, as sign-off does. Each round of ECO 2, its report step
  and every project check of the ECO 2 layout read that extraction.
* Port budgets. The router's timer resolves the constraints' mean clock
  arrival to another register than sign-off does. Read after the
  parasitics, as the constraints require, it read the worst core input
  setup path (cpu0_addr_valid to g_core[0].u_slice.trace_ready) 8 ps
  worse, and the worst core input hold path at FF 1.9 ps worse than
  sign-off. The ECO leaves the core inputs' budgets as they are, so setup
  repair keeps 8 ps more on them than sign-off asks: sign-off's reference
  register itself moves with the ECO's clock changes, and in one trial
  took a core input path from +26.8 to +19.5 ps. The 1.9 ps go into the
  hold target below.
* SRAM write paths. The router reads the packer's half-cycle writes into
  the SRAMs about 14 ps worse than sign-off (23.5 against 37.5 ps at bank
  7), which is the clock reconvergence credit of a falling launch and a
  rising capture on that path. Setup repair therefore spends some effort
  on paths that sign-off reads well above the target.

These are calibrations, so sign-off is the judge of every round. In the
router's two-corner sessions the FF view of a few RVT cells (XOR2, XNOR2,
HAxp5, 240 instances) does not match the SS view and their arcs are passed
by at FF, so hold repair may miss paths through them; sign-off, one
corner a session, times them.

Changes
-------

1. Bank clock trim. Each bank region whose latest SRAM clock pin lies above
   376 ps at SS (without derates, on sign-off's parasitics) is trimmed
   again to its 360 ps mean by the trunk's own method: flavour swaps of the
   region's clock cells, from its delay cells down, which share their
   layout, so no wire changes. All eight bank regions take 2 to 4 swaps
   and their SRAM pins come 8 to 15 ps earlier. The SRAM read paths gain
   that much, and the packer's half-cycle writes into the SRAMs lose it
   (bank 7's were +37.5 ps).

2. Drain memory clock (useful skew). Each memory register whose SRAM read
   path still has less than 30 ps of setup at SS after the trim (55 in the
   final build, behind 14 buffers) takes its clock through
   one added buffer, inserted on its own leaf net in front of at most
   twelve of those clock pins (eco2_drain_clock_*). A buffer starts as
   BUFx4f_ASAP7_75t_L and is sized up while any of its sinks lies above
   376 ps at SS without derates; the move is about 20 to 30 ps at SS,
   depending on the load. The memory is written in core_clk from the read
   mux and read only through the crossing to fab_clk, whose max delay
   ignores clock latency, so a later write clock costs the read side
   nothing inside the constraints. A moved word launches up to 40 ps after
   the Gray pointer that qualifies it, which the 680 ps bound of the
   crossing does not see: its worst word path takes 438 ps of the 654 ps
   with that added. Every path that the move touches was read (review row
   T4):

   * into the moved registers' D: the read mux gains the move. The write
     enables and pointer logic gain it for setup (+72 ps on the trial of
     round 7) and lose it for hold (+75 ps at FF);
   * into their SI (scan chain): hold at FF loses the move where the chain
     comes from a register that did not move (14.7 to 6.7 ps on the trial
     of round 7); hold repair pads these;
   * out of them: the crossing to fab_clk (above), the next register's SI
     and the lockup latches (hold gains), their own enable feedback (same
     clock, at least +34.6 ps of hold at FF);
   * insertion: every sink inside 320 to 380 ps at SS and the skew inside
     60 ps (make clock-report, which now reads sign-off's extraction);
   * pulse width and slew behind the new buffers: make clock-report judges
     every clock pin behind the regional gates, and sign-off's clocks check
     the slew at TT (at most 40.1 ps at the moved pins on the trial of
     round 7, limit 60). The buffers hang on the packer gate's leaf nets,
     so the gated share does not change.

3. Core input hold cells, after setup repair in each round, so that they
   see the sizes that repair chose (799 in the first round of the final
   build, 140 more in the second). Each register input that a core input reaches
   with func hold at FF under 17 ps in the router's timer (shift hold at FF
   under about 7 ps in sign-off's reading: 17 plus 1.9 less 11.75) gets one HB1xp67_ASAP7_75t_R in front of its pin, if its setup at
   SS keeps 40 ps above the setup target. A cell that leaves the pin under
   the target is taken out again (a cell costs 26 to 55 ps at SS). The cell
   sits at the register pin rather than on the port's net, because the
   port's other paths (its valid into the ready logic) have far less setup
   in hand.

4. Repair. Setup repair with a 30 ps margin at SS (before the hold cells), sizes and buffers only
   (no pin swaps, rebuilt logic, copied registers or clock changes), then
   hold repair of the ends under 6 ps at either corner, which may not take
   any setup below 25 ps. It runs in two rounds, the second on the
   extraction of the first round's routed layout. Hold repair runs only
   where an end misses its margin, because with none missed the router's
   repair still padded thousands of narrowly met core input paths. The
   setup floor keeps it off registers such as
   g_core[2].u_slice.g_lane[1].u_lane.groups_m1_q[0], whose func hold at FF
   (+5.7 ps, from word assembler 2's stall_q) already meets the target and
   whose setup a hold cell took from 24 to 3 ps in a first try.

Not taken, with the reason:

* Moving the SRAM clocks earlier than the bank target of 360 ps (a delay
  buffer less on the bank trunk, or the bank buffer split in two). Their
  half-cycle writes from the packer lose what the reads gain, and the
  trim already brings the reads of banks 6 and 7 most of the way.
* Hold delay on the ports' own nets: tried in a first round, it slowed the
  ports' valid-to-ready paths below the setup target.
* A hold pad on the core inputs' min delay with the repair doing the rest:
  tried in two rounds, the repair padded narrowly met paths up to 5,000
  cells a round and took the inputs' setup down to 3 ps.

What does not change: RTL, ports, pins and their order, outline, the
registers and their names, the scan chains and their order, the clock
tree's cells and wires outside the bank trims (flavours only) and the
added drain buffers, and the placement of the cells of release 1.1 that
keep their size, apart from the neighbours that the repair shifts (Flow).

Flow
----

flow/eco_timing.tcl runs in two rounds and a report, each timed with the
extraction that flow/extract.tcl writes from the layout before it; the
bank trim, the drain buffers and the core input hold cells are placed in
the first round, and the second round resizes a drain buffer again where
the extracted wires put a sink above the limit. make eco2 builds it from
ECO 1's routed database, rebuilt from committed files, at commit 635922f
(later commits hold ECO 1's patch in rtl/ and no longer build the ECOs). New and resized
cells are legalised with every other cell locked, the changed nets are
routed incrementally, then fill is placed.

The lock holds only around the legalisation. The router's setup and hold
repair already places each cell that it adds or resizes as it goes, and
shifts the neighbours in its way, so the legalisation moves nothing
(displacement 0.0 in both rounds). Against ECO 1's layout, 478 cells that
keep their size moved: 360 by one site (0.054 um), 36 to another row, at
most 4.7 um; 471 of them in the first round and 7 in the second. make
eco2-repair-moves shows the first round's setup repair alone moving 405
such cells before any placement command (runs/eco-timing.rst, Cells
moved). Locking the cells before the repair was not tried. The moves are
small, the frozen table does not keep placement, and the moved cells'
nets were routed again with the rest (router DRC 0, LVS clean in the
record run) and timed in sign-off's reading. Its
sign-off configuration, signoff/vte_eco2.toml, includes the locked limits,
reads the same patched RTL and bench as ECO 1, keeps ports, pins, pin
order, outline and logic frozen against ECO 1's final DEF, and holds the
targets above as goals.

Results
-------

The final build is commit 90ae3cd (runs/eco-timing.rst, trial 10). In
sign-off's slack check of it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 2
     - target
   * - setup, func at SS
     - +5.06 ps
     - +22.2 ps
     - at least +20 ps
   * - setup, shift at SS
     - +568.2 ps
     - +568.2 ps
     - at least +20 ps
   * - hold, func at SS and FF
     - +27.5 ps, +5.7 ps
     - +25.9 ps, +6.3 ps
     - at least +5 ps
   * - hold, shift at SS and FF
     - +27.5 ps, +2.0 ps
     - +25.9 ps, +5.9 ps
     - at least +5 ps

The worst setup path is now inside the clock gating enables
(g_core[0].u_assembler.word_valid_q to u_clock_ctrl.enable_q[4]), the
SRAM reads into the drain have +24.8 ps and the packer's writes into the
SRAMs +27.5 ps. The margins that remain thin are hold at FF: +5.9 ps on a
core input in shift and +6.3 ps on the drain memory's scan chain.

The ECO added 4,301 cells (14 clock buffers, 939 core input hold cells,
the rest buffers and hold cells of repair) and resized 9,065, 22 of them
clock cells of the bank trunks swapped to a faster flavour. The SLVT share
rose from 20.1% to 24.7%. Every core_clk sink lies at 334.8 to 376.4 ps at
SS, and the skew is 41.6 ps at SS and 42.0 ps at FF. The record run of the
same build (runs/eco-timing.rst, runs/table.rst) gives the other figures
and checks.
