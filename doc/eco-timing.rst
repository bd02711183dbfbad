ECO 2: setup and hold margin
============================

Release 1.1 is signed off with +5.1 ps of setup (func, SS) and +2.0 ps of
hold (shift, FF). A top level that places the block with its own wires,
derates and clock arrival has nothing left to absorb at those figures.
ECO 2 buys margin at the same clock, function, outline and pins, as a
timing ECO on release 1.1's routed database (ECO 1's layout). It changes no
RTL: only buffers are added and cells resized, and no cell of release 1.1
moves unless it is resized.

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

We read every endpoint of sign-off's timing of release 1.1 (the release
run of commit 3d0deaf, its sta.tsv and path reports for func and shift at
SS and FF), grouped by the unit and clock region of launch and capture.
scripts/eco2_paths.tcl gives the same grouping in the router's timer.

.. list-table:: Release 1.1 endpoints near the targets, sign-off's reading
   :header-rows: 1

   * - check
     - launch to capture
     - endpoints
     - worst
   * - setup, func SS, under 30 ps
     - SRAM banks 7, 6, 0 (and 2, 5) to the drain's memory
     - 250
     - +5.1 ps
   * -
     - core inputs to the slices' registers
     - 14
     - +19.6 ps
   * -
     - inside slices 0 to 3
     - 22
     - +22.8 ps
   * - hold, shift FF, under 5 ps
     - core inputs (cpu2 and cpu3 above all) to the skid entries
     - 289 (577 under 7 ps)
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
30 ps, in the banks on the far east and west columns, whose macros sit
farthest from the drain.

The clocks are as the trunk was built (doc/trunk.rst): the bank regions
are trimmed to 360 ps and the packer region to 350 ps at SS without
derates, because the half-cycle write paths from the packer into the
SRAMs need the later SRAM edge. That leaves the read path, which spends a
whole period, with the later launch. The memory registers are the only
capture side of these paths.

runs/sram-read-path.rst left open what in the tree stage made this
endpoint about 10 ps worse before repair. We did not find it: the
comparison needs the tree stage of two builds, which this ECO does not
rebuild, and the fix below does not depend on it.

Core input hold in shift
~~~~~~~~~~~~~~~~~~~~~~~~

In shift every register is clocked from scan_clk through the clock muxes,
and the tester's inputs count from scan_clk's mean arrival over all three
trees. The slices' skid entries sit later in that tree than in core_clk's,
so on every core input path sign-off reads shift hold at FF exactly
11.75 ps below func hold at FF (577 endpoints checked, 11.7 to 11.8 ps).
The worst such path (cpu2_addr_data[164] to
g_core[2].u_slice.u_addr_skid.entry[1][164]) is the input buffer, one
hold cell and the skid's AO32 mux, 70 ps in all at FF. Every one of the 289
endpoints under 5 ps has at least 91 ps of func setup at SS.

The router's timer
~~~~~~~~~~~~~~~~~~

Two differences between the router's timer and sign-off had to be settled
before any figure of it could steer the ECO.

* Parasitics. The router's own extraction read the SRAM read paths of
  release 1.1 5 to 10 ps faster than sign-off (its clk_core_east stage
  alone 9 ps faster at SS). OpenROAD's extractor, run on the routed DEF
  with the platform's via resistances and the rules' first model
  (flow/extract.tcl), gave a SPEF equal to sign-off's byte for byte, the
  date aside. With it the router's timer read +5.06 ps setup and +5.7 ps
  func hold at FF, as sign-off does. Each round of ECO 2 is timed with
  that extraction.
* Port budgets. The router's timer resolves the constraints' mean clock
  arrival to another register than sign-off does. Read after the
  parasitics, as the constraints require, it read the worst core input
  setup path (cpu0_addr_valid to g_core[0].u_slice.trace_ready) 8 ps
  worse, and the worst core input hold path at FF 1.9 ps worse than
  sign-off. The ECO credits the core inputs' max delay by 8 ps in its own
  session, and counts 1.9 ps into the hold target below. Both are
  calibrations, so sign-off is the judge of every round.

Changes
-------

1. Drain memory clock (useful skew). Each memory register whose SRAM read
   path has less than 30 ps of setup at SS takes its clock through one
   added BUFx4f_ASAP7_75t_L, inserted on its own leaf net in front of just
   those clock pins (one buffer for each leaf net, named
   eco2_drain_clock_*). The memory is written in core_clk from the read
   mux and read only through the crossing to fab_clk, whose max delay
   ignores clock latency, so a later write clock costs the read side
   nothing. Every path that the move touches was read:

   * into the moved registers' D: the read mux gains the move. The write
     enables and pointer logic gain it too for setup (their worst was
     +75 ps) and lose it for hold, which the SRAM's 240 ps clock to output
     and the pointer logic leave far above the target;
   * into their SI (scan chain): hold loses the move where the chain comes
     from a register that did not move; hold repair pads these;
   * out of them: the crossing to fab_clk (max delay ignores latency), the
     next register's SI (hold gains), their own enable feedback (same
     clock);
   * insertion: the moved registers must stay inside 320 to 380 ps at SS
     and the skew inside 60 ps (make clock-report);
   * pulse width and slew behind the new buffers are judged with every
     other clock pin behind the regional gates (make clock-report and
     sign-off's slack and clocks checks).

2. Core input hold cells. Each register input that a core input reaches
   with func hold at FF under 17 ps in the router's timer (shift hold at FF
   under about 7 ps in sign-off's reading: 17 less 11.75 plus 1.9) gets one
   HB1xp67_ASAP7_75t_R in front of its pin, if its setup at SS keeps 40 ps
   above the setup target. The cell sits at the register pin rather than on
   the port's net, because the port's other paths (its valid into the
   ready logic) have far less setup in hand.

3. Repair. Setup repair with a 30 ps margin at SS, sizes and buffers only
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

* An earlier SRAM clock (a delay buffer less on the bank trunk, or the
  bank buffer split in two). Banks 6 and 7 would read earlier, but their
  half-cycle write paths from the packer have +37.5 to +54 ps, and the
  macros' lower insertion sits at 344 ps at SS: a move of 20 ps would use
  up both. The drain side gives the same gain without either limit.
* Hold delay on the ports' own nets: tried in a first round, it slowed the
  ports' valid-to-ready paths below the setup target.
* A hold pad on the core inputs' min delay with repair_timing: tried in
  two rounds, the repair padded narrowly met paths up to 5,000 cells a
  round and took the inputs' setup down to 3 ps.

What does not change: RTL, ports, pins and their order, outline, the
registers and their names, the scan chains and their order, the clock
tree outside the added drain buffers, and the placement of every cell of
release 1.1 that keeps its size.

Flow
----

flow/eco_timing.tcl runs in two rounds and a report, each timed with the
extraction that flow/extract.tcl writes from the layout before it. make
eco2 builds it from ECO 1's routed database, rebuilt from committed
files. New and resized cells are legalised with every other cell locked,
the changed nets are routed incrementally, then fill is placed. Its
sign-off configuration, signoff/vte_eco2.toml, includes the locked limits,
reads the same patched RTL and bench as ECO 1, keeps ports, pins, pin
order, outline and logic frozen against ECO 1's final DEF, and holds the
targets above as goals.

Results
-------

(filled from the ECO's record run)
