# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout of rtl/ (the RTL of commit a1f7ee6), drawn by make picture in the record run of commit b1c6c09 and again, the same file, in that of commit 3cd365c and in the stopped release runs of commits 97f19d1 and ef3dbff: slices 0 to 3 blue, cyan, green and olive from west to east, packer rose, ring node brown, bank array SRAMs pale purple, drain orange; the core_clk trunk in black with its 13 regional gates as white squares; supply grid hidden. Release 1.1's layout is runs/eco-sync-layout.png](runs/rtl-layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
clock trunk as built is doc/trunk.rst, chip integration is in
doc/integration.rst, ECO 1 on release 1.0 is doc/eco-sync.rst, and ECO 2
on release 1.1 is doc/eco-timing.rst.

**Status: release 1.1 is commit 3d0deaf, signed off under the release
bars; the layout of this tree's rtl/ is a new run from RTL, which ended in
SIGNOFF PASS in its record run (commit 3cd365c); its release runs of
commits 97f19d1 and ef3dbff were both stopped in the timing audit with no
check failed, and release 2.0 is not made.** Release 1.1 is
release 1.0's routed layout with ECO 1, which moves each word assembler's
sync request from eight words to four (doc/eco-sync.rst). One
`make signoff-eco1 SIGNOFF_ARGS=--release` from a fresh clone of commit
3d0deaf ended in SIGNOFF PASS on signoff/vte_eco1.toml under the release
bars (runs/signoff-release.rst, Release 1.1).

Testing release 1.1's RTL at its ports found three defects, which rtl/
now mends (runs/rtl-repairs.rst): a fab_clk reset lost one buffer word
beyond the FIFO's in about half of the resets; in wrap mode under overload
the drain gave almost nothing but loss markers once the buffer was full;
and the word assembler stalled the slice while a core's stream averaged
well under a word a cycle, so that some gathers and record streams fell
below one record per core and one address per lane per cycle. rtl/ holds
release 1.1's RTL (ECO 1's threshold included) with these repairs, and
the flow builds its layout from RTL ("The layout of rtl/", below). ECO 1
and ECO 2, which start from release 1.0's RTL and layout, stay in the tree
outside the build and CI; they run at commit 635922f. ECO 2 was never
released (its release run failed on the record check alone; "ECO 2",
below), and its margin work waits for the new layout.

## The layout of rtl/

rtl/ is release 1.1's RTL with three repairs, each covered by bench runs
that fail on release 1.1's RTL and pass on this one (runs/rtl-repairs.rst):

| defect in release 1.1's RTL | repair | test |
|---|---|---|
| a fab_clk reset lost the first buffer word after the FIFO's words in 16 of 32 resets (FIFO write positions 0 to 7) | the fab_clk side keeps its read pointer until the core_clk side's flush request or acknowledge is seen, so the cleared pointer reaches core_clk while the flush still blocks reads | reset_fab_ring (sweep over all 16 FIFO write positions, exactly N words after the count-0 marker); the drain check lets a flush skip at most 9 words |
| wrap mode under overload: 0.262 buffer words a cycle with the buffer full, the drain busy at 92.2% of its cycles | in a cycle that overwrites, the oldest surviving word is read at once, and a read after a loss goes as a pair with its loss marker | wrap (overload phases at 1.64 and 1.08 times the drain's rate: words add up, drain busy at 97% or more, at least 0.5 buffer words a cycle at 1.08 times) |
| the slice stalled on a partial word held plus a long segment: 7,992 of 8,000 addresses at LANES 2 (records with strided beats), 0.973, 0.994 and 0.974 address per lane per cycle at LANES 4 | the assembler keeps up to the longest segment less one bit once a word has left (283 bits at LANES 2, 390 at LANES 4) | gathers (exact counts per core over 64-element gathers, beats alone, records with strided beats) |

The LANES 4 runs are make bench-lanes4 (the sign-off's bench runs at the
built LANES of 2).

Figures of the record run, `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit 3cd365c (rtl/ as at commit a1f7ee6, unchanged since;
later commits change no file that synthesis or the flow reads, and commit
18b6a5f removes the overload expectation run from the bench and CI), read from the sign-off's log and the
files its checks left, with the project's checks run beside it, unless the
row says otherwise. The run ended in SIGNOFF PASS, 28 checks passed, 5
hours 30 minutes after the sign-off began, and wrote runs/signoff.csv
(runs/rtl-repairs.rst, Record run of commit 3cd365c). Its flow rebuilt the
layout of the earlier, stopped record run of commit b1c6c09 byte for byte
(routed DEF and picture). The release runs of commits 97f19d1 and ef3dbff,
both stopped in the timing audit, rebuilt the same layout and gave the same figures in
every check that ended, the project's checks included
(runs/signoff-release.rst); the audit's figures in the last row are the
record run's alone.

| target | limit | measured | check |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | sign-off bench (run workload) |
| addresses per lane per cycle | at least 1.0 | 1.000; exactly one a lane a cycle in the gathers run's windows at LANES 2, and at LANES 4 in make bench-lanes4 | sign-off bench; make bench-lanes4 |
| record latency without contention | at most 12 cycles | 10 | sign-off bench (run latency) |
| sync item spacing | at most 15 words between | 5 to 14 words apart at LANES 2, 5 to 15 at LANES 4 | make sync-search (commit 6fc92d1) |
| setup, func and shift, SS | 0 ps | +13.9 ps, u_packer.rd2_bank_q[2] to u_drain.memory[733] (func); shift +577.3 ps | sign-off slack |
| hold, func and shift, SS and FF | 0 ps | +7.3 ps in shift at FF (cpu1_addr_count[0] into a core's address skid); func +26.5 ps at SS, +10.4 ps at FF | sign-off slack |
| setup and hold, the flow's own reading | 0 ps | func setup +9.9 ps at SS, hold +10.8 ps at FF; shift hold +3.7 ps at FF; router DRC 0 | make flow-check |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | 332.9 to 375.9 ps, mean 346.7 ps, over 19,999 sinks (SRAM pins up to 375.9 ps) | make clock-report |
| core_clk skew | at most 60 ps | 43.0 ps (SS), 35.0 ps (FF) | make clock-report |
| fab_clk insertion and skew | at most 380 ps, 60 ps | 259.1, 16.1 ps (SS); 158.5, 11.7 ps (FF) | make clock-report |
| regional gates, core_clk flops behind them | 13; at least 85% | 13; 99.5% (19,859 of 19,967) | make clock-report |
| pulse width at regional gates and behind them | Liberty min_pulse_width | worst slack 226.8 ps (SS), 232.7 ps (FF) | make clock-report |
| SLVT share of cells | at most 32% | 28.4% | make clock-report |
| utilization at placement | 62% | 63.0% (8 of 8 floorplan checks pass; make check-floorplan run on the record run's build after it ended) | make check-floorplan |
| static IR drop per rail | at most 3% | 0.46% VDD (3.22 mV), 0.47% VSS (3.31 mV) | sign-off ir |
| DRC and LVS | clean | pass (the deck on 137 of 684 windows drawn by the command); LVS pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | 24 of 24 | sign-off gatesim |
| mutants | caught | pass; two survivors that no test at the ports can kill (rows V5 and F5 of the design review) | sign-off mutants |
| coverage | the command's bars | pass | sign-off coverage |
| clock-domain crossings | each listed | 9 of 9 | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,269 or 1,270 flops, 44 lockup latches; shift simulation passes | make scan-shift |
| hold false paths of shift mode | proved | 334 pins in 5 patterns | make shift-exceptions |
| four-state reset, control outputs known | no X | pass on the RTL and its netlist | make reset-x |
| bound checks inside the drain and assemblers | no failure | 12 of 12 runs (make bench-internal in the record run of commit 3cd365c, the item bound included), 5 of 5 at LANES 4 (make bench-lanes4 at commits b1c6c09 and d27020c) | make bench-internal, bench-lanes4 |
| hand-off views read back | model within 3 ps of flat | 1.3 ps (SS), 0.3 ps (FF) | make readback |
| cells | planned 106,000 | 107,424 synthesized (20,313 registers) in synthesis's log; 107,392 in the sign-off's count (synth_cells) | synthesis; sign-off size |
| constraints audit | sdc, clocks, constrained, exceptions pass | pass (23, 16, 19 and 3 items); 27 exceptions on 1,068 endpoints, 86,682 endpoints timed; the audit took 3 h 13 min (func) and 4 h 54 min (shift) | sign-off sdc, clocks, constrained, exceptions |

## Release 1.1: targets and results

Every figure below comes from the release run of release 1.1 (commit
3d0deaf), through the check named in the last column, unless the row says
otherwise. Figures of the sign-off command are read from its report.json
and the files its checks left; the project's checks ran in the same make.
The RTL of release 1.1 is the frozen RTL of commit b74b315 with
eco/rtl.patch applied.

| target | limit | measured | check |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | sign-off bench (run workload) |
| sync item spacing (architecture: one in every 16 words of a core) | at most 15 words between consecutive sync items | 4 to 12 words between (5 to 13 apart) in 936 intervals under saturated gathers; release 1.0: up to 17 (a miss, signoff/pending; sign-off bench of commit 46cdee1, 135 of 703 intervals) | sign-off bench (run gathers) |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 | sign-off bench (run workload) |
| record latency without contention | at most 12 cycles | 10 | sign-off bench (run latency) |
| setup, func and shift, SS | 0 ps | +5.1 ps, an SRAM read into the drain's memory (func); shift +568.2 ps | sign-off slack |
| hold, func and shift, SS and FF | 0 ps | +2.0 ps, cpu2_addr_data[164] in shift at FF; func +5.7 ps at FF, +27.5 ps at SS | sign-off slack |
| setup and hold, the flow's own reading | 0 ps | func setup +10.1 ps at SS, hold +8.6 ps at FF; shift hold +3.1 ps at FF | make flow-check |
| port budgets (core 300 and 310 ps, drain 500 ps, ring 2.2 ns) | met at SS | constraints no easier than the specification's; every port path met | sign-off sdc, slack |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | 330.8 to 375.4 ps, mean 347.9 ps, over 20,238 sinks (without derates) | make clock-report |
| core_clk skew | at most 60 ps | 44.6 ps (SS), 35.7 ps (FF) | make clock-report |
| fab_clk insertion and skew | at most 380 ps, 60 ps | 256.9 ps, 31.0 ps (SS); 158.7 ps, 20.3 ps (FF) | make clock-report |
| regional gates | one per core region, one for the packer, one per bank | 13 (4 core, 1 packer, 8 bank) | make clock-report |
| core_clk flops behind regional gates | at least 85% | 99.5% (20,098 of 20,206) | make clock-report |
| clock gating checks, SS and FF | met | regional gate enables: setup +137.5 ps (SS), hold +131.9 ps (SS) and +66.4 ps (FF) | sign-off slack (its timing facts, timing/MODE/CORNER/sta.tsv) |
| pulse width at regional gates and behind them | Liberty min_pulse_width | worst slack 261.3 ps (SS), 294.7 ps (FF); SRAM pins have no limit | make clock-report |
| SLVT share of cells | at most 32% | 20.1% | make clock-report |
| utilization | 62% at placement | 64.8% routed (cells and macros over the core); 62.9% placed in the CI run of commit 7d0f278, the same placement | make clock-report; make check-floorplan |
| outline | about 2:1, long edges north and south | 352.35 x 181.98 um (1.94:1) | floorplan, make check-floorplan |
| die | at most 64,200 um2 | 352.35 x 181.98 um = 64,121 um2 | sign-off goals |
| signal layers | M1 to M7, grid on M8 and M9 | as specified | sign-off routing, grid |
| ECO footprint | the [frozen] table: ports, pins, outline, clock tree and placement kept; at most 8 cells added, none moved | 8 added, 5 removed, 0 moved; 24 nets rerouted by make layout-changes (37 in the sign-off's count, which adds the 13 nets removed or added) | sign-off frozen, goals; make layout-changes |
| static IR drop per rail | at most 3% | 0.51% VDD (3.56 mV), 0.47% VSS (3.32 mV) | sign-off ir |
| power at full rate | none | 120.62 mW at TT on the workload run, SRAMs estimated at 1.5 mW each | sign-off power |
| slew, capacitance | Liberty limits (slew 320 ps) | no miss | sign-off electrical |
| router DRC, overflow | 0 | 0, 0 | flow, sign-off routing |
| DRC and LVS | clean | pass (the deck on the windows drawn by the command); LVS pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved, against the patched RTL | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | 24 of 24 | sign-off gatesim |
| clock-domain crossings | each listed | 9 of 9 | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285 flops, 44 lockup latches; shift simulation passes | make scan-shift |
| hold false paths of shift mode | proved | 334 pins in 5 patterns | make shift-exceptions |
| four-state reset, control outputs known | no X | pass on the patched RTL and its netlist | make reset-x |
| bound checks inside the drain and assemblers | no failure | 12 of 12 runs | make bench-internal |
| hand-off views read back | model within 3 ps of flat | 1.2 ps (SS), 0.3 ps (FF) | make readback |
| constraints audit | sdc, clocks, constrained, exceptions pass | pass (sdc 23, clocks 16, constrained 19, exceptions 3 items) | sign-off timing audit |
| cells | planned 106,000 (locked ceiling 160,000 x 1.5) | 107,653 synthesized from the patched RTL (107,445 without buffers and ties); the layout keeps release 1.0's cells, less 5 and plus 8 | sign-off size |

## ECO 2

ECO 2 (doc/eco-timing.rst) buys setup and hold margin on release 1.1's
routed layout at the same clock, function, outline and pins: the bank
clock trunks are trimmed back inside the insertion window, 55 drain
memory registers are clocked later through 14 added buffers, 939 register
pins behind the core inputs get a hold cell, and setup and hold repair
size cells and add buffers. Its scripts (flow/eco_timing.tcl,
signoff/vte_eco2.toml, `make eco2`) run at commit 635922f, whose rtl/ is
release 1.0's RTL. Its figures below come from its release run
of commit 9004f4e (`make signoff-eco2 SIGNOFF_ARGS=--release`: SIGNOFF
FAIL, 29 passed, failed: record; runs/signoff-release.rst), whose layout
equals the build of its record run of commit 90ae3cd byte for byte, so
that the two runs gave the same figures. ECO 2's insertion and skew are
make clock-report in that run, its cell counts, power and IR are the
sign-off's frozen, power and ir checks, and its read-back is make
readback. The release 1.1 column is its release run (commit 3d0deaf),
except the insertion and skew on sign-off's parasitics, which come from
OpenROAD's timing of release 1.1's layout with the SPEF of that run, in
the review of ECO 2 (design review, row T3). ECO 2's layout picture,
drawn by make picture in both runs, is runs/eco-timing-layout.png.

| target (the project's, goals in signoff/vte_eco2.toml) | release 1.1 | ECO 2 |
|---|---|---|
| setup, func at SS, at least +20 ps | +5.06 ps | +22.2 ps |
| setup, shift at SS, at least +20 ps | +568.2 ps | +568.2 ps |
| hold, func at SS and FF, at least +5 ps | +27.5, +5.7 ps | +25.9, +6.3 ps |
| hold, shift at SS and FF, at least +5 ps | +27.5, +2.0 ps | +25.9, +5.9 ps |
| core_clk insertion at SS, sign-off's parasitics | 11 SRAM pins at 380.4 to 385.8 ps (a miss, below) | 334.8 to 376.4 ps |
| core_clk skew, SS and FF | 51.0 ps at SS on sign-off's parasitics | 41.6, 42.0 ps |
| SLVT share | 20.1% | 24.7% |
| the flow's own reading (make flow-check) | setup +10.1 ps at SS, hold +8.6 ps at FF; shift hold +3.1 ps at FF | setup +13.5 ps, hold +6.3 ps; shift hold -4.6 ps at FF on the drain_data outputs (open, below) |
| cells added, resized, moved against release 1.1 (sign-off frozen) | | 4,301, 9,065, 2,204 (1,726 of them resized; runs/eco-timing.rst, Cells moved) |
| power at TT on the workload, IR drop | 120.62 mW, 0.51% | 121.42 mW, 0.51% |
| DRC, LVS, equivalence, gate-level runs, mutants | pass | pass (sign-off drc, lvs, equiv, rtl, gatesim 24 of 24, mutants 29 of 30 and 20 of 20; make equiv) |
| timing audit (sdc, clocks, constrained, exceptions) | pass | pass (23, 16, 19 and 3 items) |
| record (runs/signoff.csv) | pass | FAIL: timed_endpoints, exceptions, excepted_endpoints and max_delays_ns not recorded (written since by a record run of the audit) |
| hand-off views read back | 1.2, 0.3 ps | 1.3 ps (SS), 0.3 ps (FF) |

## Release 1.1

Release 1.1 is commit 3d0deaf. Its release run is recorded in
runs/signoff-release.rst (Release 1.1). It ships the same kinds of view as
release 1.0, which
`make BUILD=build/eco1 LAYOUT=eco1 RELEASE_BUILD=build handoff` builds in
build/eco1/handoff from the ECO's layout (after `make eco1`), at commit
635922f or 3d0deaf:

| view | file |
|---|---|
| layout | vte.gds (cells and SRAM macros merged) |
| abstract | vte.lef (pins on the floorplan's sides and layers, obstructions over M1 to M7, supply pins on M8 and M9) |
| timing models | vte_ss.lib, vte_tt.lib, vte_ff.lib (one session a corner; arcs through the SRAMs rest on their typical-only view and are estimates) |
| netlist | vte.v (the routed netlist, scan and clock tree included) |
| parasitics | vte.spef (one extraction) |
| constraints | func_ss.sdc, func_tt.sdc, func_ff.sdc, shift_ss.sdc, shift_tt.sdc, shift_ff.sdc (each reads with no other file) |
| scan | scan_chains.txt (16 chains in order, the same as release 1.0's) |

The LEF and the scan chain order are those of release 1.0. The netlist,
SPEF and Liberty models differ where the ECO's cells are, and the hand-off
SDC writes the port budgets against another reference register (the one
nearest the mean core_clk arrival on the ECO's layout), up to 1.3 ps from
release 1.0's figures at SS (doc/integration.rst).

`make signoff-eco1 SIGNOFF_ARGS=--release` at commit 3d0deaf repeats the
release run; in a fresh clone beside the locked limits it took 3 hours 47
minutes (`signoff run` 3 hours 40 minutes) on a 15-core host. The ECO's
patches, its step and its configuration stay in eco/, flow/eco_sync.tcl
and signoff/vte_eco1.toml, outside the build and CI: they start from
release 1.0's RTL and layout, which rtl/ no longer holds, and run at
commit 635922f.

## Release 1.0

Release 1.0 is commit 64dfc67, signed off in its release run
(runs/signoff-release.rst). `make handoff` in a checkout of that commit
builds its views in build/handoff (about 20 minutes at the pinned thread counts).
In its three release runs, and in the release 1.1 run that rebuilt it
first, the routed DEF, netlist and SPEF came out equal byte for byte (and
the LEF, Liberty and SDC in the runs that built them), the GDS differing
only in the dates in its headers. Its release run took 6 hours 22 minutes
on a 15-core host. Release 1.0 breaks the sync spacing rule under
saturated gathers (below); release 1.1 supersedes it.

## Closed and open

Closed:

* Specification, interface notes and design review (R1 to R12, S1 to S6,
  E1 to E4 for ECO 1, V1 to V6 for the cases found after release 1.0, T1
  to T10 for ECO 2, F1 to F5 for the cases found in release 1.1's RTL),
  each case with its test. The specification and the
  interface notes state the points a bench author had to guess (first sync
  item, offsets, the output register's word, marker counts, copy ages,
  reset edges) and STATUS bit 2 and LOST as words overwritten in wrap mode.
* RTL of every unit at full size, with the three repairs above.
* Reference model and self-checking testbench: twelve runs in the
  sign-off's bench, including sweeps that assert each reset at every cycle
  of the CONTROL copy, the status copy, the FIFO flush handshake and the
  Gray pointer updates, the fab_clk reset over every FIFO write position,
  wrap mode under overload, and exact throughput windows; the throughput,
  flush and overload runs also at LANES 4 (make bench-lanes4).
* Flow from synthesis to GDS with a frozen outline, a designed floorplan
  and grid (supply pins on M8 and M9), scan swap and 16 stitched chains, a
  clock trunk to 13 regional gates balanced and trimmed on the extracted
  layout without the constraints' derates (runs/clock-insertion.rst),
  routing, and an ECO on the routed database in three sessions (func,
  func, shift), each with one mode's constraints (runs/eco-modes.rst). On
  this RTL every flow check passes, shift hold at FF included.
* The flow check holds each pending row to the layout it names
  (flow_KEY/NAME; tests/cases/flow_row_other_layout.sh).
* Proof on the routed netlist that the hold false paths of shift mode end
  on D pins that scan_en keeps unsampled (make shift-exceptions).
* Hand-off views from `make handoff` (GDS, LEF abstract, Liberty at SS, TT
  and FF, one session a corner, netlist, SPEF, SDC of both modes at each
  corner) and their read-back (runs/handoff-readback.rst).
  doc/integration.rst and doc/trunk.rst hold release 1.0's figures.
* Release 1.0: SIGNOFF PASS in the release run of commit 64dfc67. Its
  sync spacing miss (up to 17 words between sync items) is mended by ECO 1
  and by rtl/.
* Release 1.1: SIGNOFF PASS in the release run of commit 3d0deaf
  (runs/signoff-release.rst, Release 1.1).
* ECO 2 (doc/eco-timing.rst): built, recorded and run through every
  sign-off check in the release run of commit 9004f4e, where all passed but
  record; the four missing figures were written since. It runs at commit
  635922f and is not a release.
* The sync spacing search and its model check cover the new assembler at
  LANES 2 and 4 (make sync-search, make sync-model-check; commit 6fc92d1).
* Flush order (V1, V2), wrap across a core reset (V3), halt around a core
  reset (V4) and the accumulator survivor (V5), as in
  runs/verification-checks.rst; the bound checks pass in all twelve runs
  of make bench-internal on this RTL, with the fill bound of the new
  assembler (567 bits at LANES 2).

Open:

* The layout of rtl/ has no release. Its record run (commit 3cd365c)
  ended in SIGNOFF PASS and wrote runs/signoff.csv. Two release runs
  (`make signoff SIGNOFF_ARGS=--release` from fresh clones of commits
  97f19d1 and ef3dbff) passed every check that ended, and were stopped in
  the timing audit of mode shift when the time available for them ran
  out: the second at 16:33, 1,668 of 2,455 ports into the audit's second
  pass (runs/signoff-release.rst). Until a release run passes, release
  1.1 is the release. A whole sign-off of this layout, flow included,
  took 5 hours 44 minutes in the record run; the two release runs' pace
  points to 6 hours 15 to 6 hours 30 minutes, most of it the timing audit
  of mode shift at one thread, so that a release run started in the first
  minute of a six-hour window ends some 15 to 30 minutes after it.
* The sync spacing bound rests on the exhaustive search over a model of
  the assembler and on the bench, not on a proof; make sync-model-check
  compares only the model's assembler step with a simulation. At LANES 4
  the bound is 15 words apart, one word inside the rule.
* Release 1.1's margins are thin (setup +5.1 ps, hold +2.0 ps in sign-off's
  reading of its release run), and on sign-off's parasitics 11 of its SRAM
  clock pins lie at 380.4 to 385.8 ps, above the 380 ps window (row T3 of
  the design review). ECO 2 mends both, but is not a release.
* ECO 2's own open items stand as recorded at commit 635922f: the flow's
  shift hold at FF of -4.6 ps on its drain_data outputs, the 478 cells
  that its repair moved with their size kept, and its hold at FF only
  0.9 ps over its goal.
* The hand-off SPEF is one extraction: the kit's RC rules have one corner.
* The bound checks inside the drain and the assemblers run only in make
  bench-internal and bench-lanes4, on the RTL in the
  four-state simulator: the sign-off's bench counts a bind as reaching
  inside the design.
* Only 6 of the 42 edges of the wrap sweep can see a stale stop bit, and
  the halt case runs at one reset offset (runs/verification-checks.rst).
* The flush acknowledge can rise on the clear of the request before (once
  in reset_fab_ring in make bench-internal on this RTL); the order that the
  plan asks for holds, and each run counts these cases.
* The hold false paths of shift mode have the project's proof (make
  shift-exceptions) but no bench assertion.
* Not run: flat timing of the block inside a chip (there is no top here);
  the DRC deck on the windows that the command did not draw.

The tools that the flow names are described in tools/README.rst, with their
versions and the step each runs.

## Building

Tools needed: the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
tools/README.rst, OpenROAD and KLayout for the clock report, the picture
and the GDS merge, Verilator, Python 3 and GNU make. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; the bound checks of make bench-internal; the LANES 4 runs (bench-lanes4); synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing, ECO and the final flow checks of both modes against signoff/pending; the proof of the shift-mode false paths; equivalence of the routed netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | the flow stages; synthesis and placement are redone when their inputs' content changes |
| `make clock-report` | insertion, skew and pulse width per region, gated share, SLVT share and utilization, at SS and FF |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make bench-internal` | the bench's twelve runs on the RTL in the four-state simulator, with the checks bound inside the drain and the word assemblers (tb/vte_internal_checks.sv) |
| `make bench-lanes4` | the throughput, fab_clk flush and overload runs with vte at LANES 4 (a bench copy by scripts/lanes4_bench.py), with the bound checks |
| `make shift-exceptions` | proof on the routed netlist that the hold false paths of shift mode end on D pins that scan_en keeps unsampled |
| `make handoff`, `make readback` | the hand-off views in build/handoff, and their read-back |
| `make picture` | the layout picture by region, from the routed DEF |
| `make signoff` | the flow to GDS, then the full `signoff run signoff/vte.toml` with every target above run beside it (SIGNOFF_ARGS takes `--record` or `--release`) |
| `make eco1`, `make signoff-eco1`, `make eco2`, `make signoff-eco2`, `make eco2-repair-moves` | ECO 1 on release 1.0's layout and ECO 2 on ECO 1's, and their sign-off; they start from release 1.0's RTL and run at commit 635922f (here they stop with a message) |
| `make sync-search` | the exhaustive search behind the bound on sync spacing, on rtl/ at LANES 2 and 4 (outside CI, about 13 minutes), with a copy at request threshold 8 that must fail with 18 words and a copy without the threshold that must stop the search |
| `make sync-model-check` | the search's assembler model stepped beside a unit bench of the word assembler at LANES 2 and 4, with two bad inputs that must fail (outside CI, seconds) |

tests/cases holds the bad inputs on which the project's own checks were
seen to fail, one script a case, each run by hand and recorded in runs/.

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something. runs/signoff.csv is
the sign-off command's record: vte's figures from the record run of
commit 3cd365c, the layout of rtl/ (runs/rtl-repairs.rst), and vte_eco1's figures from
the ECO's record run (runs/eco-sync.rst), and vte_eco2's from ECO 2's
record run of commit 90ae3cd's build (runs/eco-timing.rst) with its four
audit figures from a record run of the audit alone
(runs/signoff-release.rst).
runs/signoff-release.rst keeps
the release runs of release 1.1 and release 1.0, ECO 2's release run of
commit 9004f4e, which failed on the record check, and the two earlier
release runs, of commits e1269a3 and f564841, which were stopped in the
timing audit, and the release runs of the layout of rtl/ at commits
97f19d1 and ef3dbff, stopped in the timing audit too. runs/rtl-repairs.rst keeps the runs of the repaired RTL,
among them the record run of commit b1c6c09, stopped in the timing audit.
The picture above, runs/rtl-layout.png, was drawn by `make picture` in
that run; release 1.1's layout, drawn in its release run, is
runs/eco-sync-layout.png, release 1.0's is doc/layout.png, and ECO 2's is
runs/eco-timing-layout.png.
