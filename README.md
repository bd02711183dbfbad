# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout of release 1.1 (commit 3d0deaf), drawn by make picture in its release run, the same image as the ECO's build of commit a391192: slices 0 to 3 blue, cyan, green and olive from west to east, packer rose, bank array SRAMs pale purple, drain orange; the core_clk trunk in black with its 13 regional gates as white squares; supply grid hidden](runs/eco-sync-layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
clock trunk as built is doc/trunk.rst, chip integration is in
doc/integration.rst, ECO 1 on release 1.0 is doc/eco-sync.rst, and ECO 2
on release 1.1 is doc/eco-timing.rst.

**Status: release 1.1 is commit 3d0deaf, signed off.** Release 1.1 is release 1.0's routed layout with ECO 1, which moves
each word assembler's sync request from eight words to four
(doc/eco-sync.rst), and the checks added since release 1.0. One
`make signoff-eco1 SIGNOFF_ARGS=--release` from a fresh clone of commit
3d0deaf ended in SIGNOFF PASS on signoff/vte_eco1.toml under the
release bars, with every project check passing (runs/signoff-release.rst,
Release 1.1). The release layout that the run rebuilt first equals release
1.0's byte for byte, and the ECO step took 5 logic cells out and put 8 in,
moving none. Release 1.0 (commit 64dfc67) stays as it was released; its
sync spacing miss stands in signoff/pending. ECO 2, a timing ECO on
release 1.1's layout that buys setup and hold margin (doc/eco-timing.rst),
is not a release: its release run, `make signoff-eco2
SIGNOFF_ARGS=--release` from a fresh clone of commit 9004f4e, ended in
SIGNOFF FAIL on one item. The record check found four figures of the
timing audit missing from runs/signoff.csv, because ECO 2's record run
had left the audit out. Every other check of that run passed, the timing
audit on ECO 2's layout included, with ECO 2's six margin goals met
(below, and runs/signoff-release.rst).

## Targets and results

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
size cells and add buffers. Its figures below come from its release run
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
build/eco1/handoff from the ECO's layout (after `make eco1`):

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

`make signoff-eco1 SIGNOFF_ARGS=--release` repeats the release run; in a
fresh clone beside the locked limits it took 3 hours 47 minutes (`signoff run` 3 hours 40 minutes) on a 15-core host.
The ECO's patches, its step and its configuration are in eco/,
flow/eco_sync.tcl and signoff/vte_eco1.toml; the frozen RTL, constraints
and layout scripts are unchanged, so that make still rebuilds release 1.0.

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
  E1 to E4 for ECO 1, V1 to V6 for the cases found after release 1.0),
  each case with its test. The planned size is the measured count at
  LANES = 2, with the count by unit (doc/plan.rst, Size).
* RTL of every unit at full size.
* Reference model and self-checking testbench: twelve runs, including
  sweeps that assert each reset at every cycle of the CONTROL copy, the
  status copy, the FIFO flush handshake and the Gray pointer updates, and
  that check stop mode after core and ring resets and both copies after
  fab resets (282 core, 220 fab and 51 ring cases in the bench's runs of
  commit e1269a3 in the four-state simulator; each window is measured in
  the run, so the counts differ slightly between simulators).
* Flow from synthesis to GDS with a frozen outline, a designed floorplan
  and grid (supply pins on M8 and M9), scan swap and 16 stitched chains, a
  clock trunk to 13 regional gates balanced and trimmed on the extracted
  layout without the constraints' derates (runs/clock-insertion.rst),
  routing, and an ECO on the routed database in three sessions (func,
  func, shift), each with one mode's constraints (runs/eco-modes.rst).
* Proof on the routed netlist that the hold false paths of shift mode end
  on D pins that scan_en keeps unsampled (make shift-exceptions).
* Hand-off views from `make handoff`: GDS, LEF abstract, Liberty at SS, TT
  and FF (one session a corner), netlist, SPEF, and SDC of both modes at
  each corner that reads with no outside file. `make readback` reads them
  as a level above would and passes at SS and FF
  (runs/handoff-readback.rst). doc/integration.rst and doc/trunk.rst hold
  the figures of release 1.0's release run; release 1.1's run gave the
  same clock and read-back figures.
* Release 1.0: SIGNOFF PASS in the release run of commit 64dfc67
  (runs/signoff-release.rst). runs/signoff.csv holds the record that the
  release runs compare against: vte's figures from the full sign-off of
  commit 4e702da (runs/signoff-final.rst) with its setup and hold slacks
  renewed from release 1.0's layout (+5.06 ps, +1.531 ps;
  runs/verification-checks.rst), and vte_eco1's 16 figures from the ECO's
  record run (runs/eco-sync.rst).
* Release 1.1: SIGNOFF PASS in the release run of commit 3d0deaf
  (runs/signoff-release.rst, Release 1.1), with every project check
  passing on the ECO's layout.
* ECO 2 (doc/eco-timing.rst): designed, reviewed once (rows T1 to T10),
  built by make eco2, recorded (record run of commit 90ae3cd's build,
  every check but the timing audit; runs/eco-timing.rst), and run through
  every sign-off check in the release run of commit 9004f4e, where all
  passed but record (Open). Its six margin goals are met, the timing
  audit passed on its layout, and make equiv proved its routed netlist
  equal to the patched RTL. The layouts of that run equal release 1.0's,
  release 1.1's and ECO 2's record build byte for byte (GDS and SPEF dates
  aside). The cells that ECO 2 moved with their size kept are traced to
  the router's repair (runs/eco-timing.rst, Cells moved).
* The sync spacing search is kept (make sync-search, run at the working
  tree of commit 2ae277b, doc/eco-sync.rst), and its model's assembler
  step agrees with a simulation of the RTL in every cycle of make
  sync-model-check (commit 4e7a374, runs/eco-sync.rst).
* Sync item spacing: under saturated 8-element gathers of the longest
  deltas and records of the longest mask code, release 1.0's sync items
  of a core start up to 18 words apart (17 between, where the
  architecture allows 15), in 135 of 703 intervals of the gathers run, on
  the RTL and on both netlists; those runs stay in signoff/pending as
  release 1.0's listed misses. ECO 1 (doc/eco-sync.rst, reviewed as rows
  E1 to E4 before its patch) requests the sync item at four words; in
  release 1.1's run the gathers run puts them 5 to 13 words apart (936
  intervals), and the ECO passed sign-off on release 1.0's routed
  database with 8 cells added and none moved (runs/eco-sync.rst,
  runs/signoff-release.rst).
* Flush order (V1, V2): checks bound inside the drain (make
  bench-internal, tb/vte_internal_checks.sv) assert that the FIFO flush is
  acknowledged only with both write pointers cleared at a gated edge and
  nothing written since, and that no word from before a flush is read
  after it. The early-acknowledge copy, which passes the bench alone,
  fails them (tests/cases/flush_early_ack.sh); they pass in all twelve
  runs on the released RTL and on release 1.1's
  (runs/verification-checks.rst).
* Wrap across a core reset (V3) and halt around a core reset (V4): the
  bench's reset_core run sweeps the core reset over the CONTROL copy of
  wrap written after stop and checks the overwrite, LOST, the loss marker
  and STATUS, and sets and clears halt around a core reset; each check
  fails on a bad copy in tests/cases and passes in the sign-off's bench
  and gate-level runs of release 1.1.
* The surviving mutant (V5), g_core[3].u_assembler.acc_q[357] stuck at 0
  on the input that acc_kept takes while no word leaves: the derivation
  from the assembler's widths (runs/verification-checks.rst) shows that
  the accumulator is 0 above bit 239 while no word leaves, and the fill
  bound check asserts it in every assembler in every run of make
  bench-internal; a stuck-at-1 copy fails it. The mutant stays a survivor
  of the draw (29 of 30 caught in release 1.1's run), since no test at the
  ports can kill it and the sign-off's proof of it did not finish.

Open:

* Release 1.2 is not made. ECO 2's release run (commit 9004f4e) ended in
  SIGNOFF FAIL on the record check: runs/signoff.csv lacks vte_eco2's
  timed_endpoints, exceptions, excepted_endpoints and max_delays_ns,
  which only the timing audit measures and which ECO 2's record run,
  having left the audit out, did not write. A record run of the audit
  alone (`signoff run signoff/vte_eco2.toml --only
  sdc,clocks,constrained,exceptions --record` on the release run's build,
  SIGNOFF PARTIAL, 4 passed) has since written them, equal to the release
  run's (runs/signoff-release.rst), so runs/signoff.csv holds all 16 of
  vte_eco2's figures. The release run is to be repeated, in a session of
  its own, before release 1.2 can be made.
* The bound of 14 words on sync spacing after ECO 1 rests on an
  exhaustive search over a model of the assembler (make sync-search,
  outside CI; it fails release 1.0's RTL with 18 words and passes ECO 1's
  with 5 to 14, at commit 2ae277b's working tree) and on the bench, not on
  a proof. make sync-model-check compares only the model's assembler step
  with a simulation (commit 4e7a374, every cycle agreed); the slice's part
  of the model and the search's bound are not compared with one. Under
  sparse traffic the ECO costs about 10% of the buffer's history (a sync
  item every 5 words instead of every 9; the latency run writes 75 words
  where release 1.0 writes 69, sign-off bench of commit a391192).
* Release 1.1's margins are thin: setup +5.1 ps on an SRAM read into the
  drain and hold +2.0 ps on a core input in shift at FF, in sign-off's
  reading (its release run, commit 3d0deaf). ECO 2 reaches +22.2 ps and
  +5.9 ps, but its hold at FF is only 0.9 ps over its goal of +5 ps
  (+5.9 ps in shift, +6.3 ps in func; release run of commit 9004f4e). The sign-off command's notes on closing report hold inside a
  block read 4 to 6 ps worse in flat chip timing than alone, so a top
  level may find little or none of it left.
* The flow's own check reads shift hold at FF at -4.6 ps on ECO 2's
  drain_data outputs (make flow-check in the release run of commit
  9004f4e), against a drain memory register that ECO 2 clocks
  later and that the router's timer takes as the outputs' reference;
  sign-off reads +41.0 ps on that output. It is listed in signoff/pending
  as flow_shift_hold_slack and passed as OPEN in ECO 2's release run.
* ECO 2 moved 478 cells of release 1.1 that kept their size, 360 of them
  by one site and at most 4.7 um (scripts/cell_moves.py on the DEF files
  of commit 90ae3cd's build, which the release run of commit 9004f4e
  rebuilt byte for byte): the router's repair shifts the
  neighbours of each cell that it adds or resizes, ahead of the lock that
  the ECO's script sets around legalisation (runs/eco-timing.rst, Cells
  moved; tools/README.rst). Locking them before the repair was not tried.
  The reason of the [frozen] table in signoff/vte_eco2.toml still says
  that only new and resized cells are placed; the configuration was left
  as the release run read it.
* Release 1.1's insertion window: its clock report read the layout with
  the router's own parasitics. On sign-off's, 11 SRAM clock pins of
  release 1.1 lie at 380.4 to 385.8 ps at SS, above the 380 ps limit
  (OpenROAD's timing of release 1.1's layout with the SPEF of its release
  run, in the review of ECO 2, row T3 of the design review). ECO 2's
  clock report reads sign-off's extraction and passes (334.8 to 376.4 ps
  in its release run). The SRAM read paths lost
  about 10 ps between the layout of commit 4e702da and the release layout
  (the release run of commit e1269a3, same layout, against a rebuild of
  4e702da; runs/sram-read-path.rst): the clocks at both ends moved together, the
  loss is in the data path and shows from the tree stage on, and the
  repair stops at its 10 ps margin, about 5 ps above sign-off's reading.
  What in the tree stage caused it was not traced, and no fix was run.
  The insertion miss is listed in signoff/pending as
  clock_release_1_1_sram_insertion.
* The hand-off SPEF is one extraction: the kit's RC rules have one corner,
  and sign-off, which reads the same rules, uses one extraction for every
  corner too.
* The bound checks inside the drain and the assemblers run only in make
  bench-internal, on the RTL in the four-state simulator: the sign-off's
  bench counts a bind as reaching inside the design, so its RTL,
  gate-level and mutant runs leave them out, and a flat netlist has no
  module to bind to.
* Only the 6 of 42 edges of the wrap sweep that land before the wrap copy
  is captured can see a stale stop bit (bench of commit 39199b1,
  runs/verification-checks.rst), and the halt case runs at one reset
  offset.
* The flush acknowledge can rise on the clear of the request before: in
  reset_fab_ring a fab reset raised the request again one core_clk cycle
  after it fell, and the acknowledge came on the previous cleared flag,
  with both pointers 0 and nothing written since (twice on the released
  RTL in make bench-internal at commit 39199b1, once on release 1.1's in
  its release run). The order that the plan asks for holds,
  and each run counts these cases; a first form of the check that asked
  for a clear within the same request failed on them.
* The exceptions check notes that the hold false paths inside scan_clk in
  the shift constraints need the project's proof or an assertion. make
  shift-exceptions proves them on the routed netlist; no bench assertion
  checks them.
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
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; the bound checks of make bench-internal; synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing, ECO and the final flow checks of both modes against signoff/pending; the proof of the shift-mode false paths; equivalence of the routed netlist with the RTL; then ECO 1 with its sign-off lock, design, bench, mutant and coverage checks (which the release's configuration cannot measure while its gathers run fails), bound checks, flow checks, shift exceptions and equivalence with the patched RTL; then ECO 2 with its flow checks, clock report, shift exceptions, hand-off SDC and equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | the flow stages; synthesis and placement are redone when their inputs' content changes |
| `make clock-report` | insertion, skew and pulse width per region, gated share, SLVT share and utilization, at SS and FF |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make bench-internal` | the bench's twelve runs on the RTL in the four-state simulator, with the checks bound inside the drain and the word assemblers (tb/vte_internal_checks.sv) |
| `make shift-exceptions` | proof on the routed netlist that the hold false paths of shift mode end on D pins that scan_en keeps unsampled |
| `make handoff`, `make readback` | the hand-off views in build/handoff, and their read-back |
| `make picture` | the layout picture by region, from the routed DEF |
| `make signoff` | the flow to GDS, then the full `signoff run signoff/vte.toml` with every target above run beside it (SIGNOFF_ARGS takes `--record` or `--release`) |
| `make eco1`, `make signoff-eco1` | ECO 1 on the release layout in build/eco1 (patched RTL and bench in build/eco1/src, synthesis of the patched RTL, the scripted ECO step, GDS), and `make signoff` on it with signoff/vte_eco1.toml |
| `make eco2`, `make signoff-eco2` | ECO 2 on ECO 1's layout in build/eco2 (its two rounds, each timed with OpenROAD's extraction of the layout before it, then GDS), and `make signoff` on it with signoff/vte_eco2.toml |
| `make sync-search` | the exhaustive search behind ECO 1's bound on sync spacing (outside CI, about two minutes): fails release 1.0's RTL with 18 words, passes ECO 1's with 5 to 14 |
| `make sync-model-check` | the search's assembler model stepped beside a unit bench of the word assembler, on release 1.0's and ECO 1's RTL, with two bad inputs that must fail (outside CI, seconds) |
| `make eco2-repair-moves` | ECO 2's first setup repair alone on ECO 1's layout, and the cells that it and the whole ECO moved (outside CI, after make eco2) |

tests/cases holds the bad inputs on which the project's own checks were
seen to fail, one script a case, each run by hand and recorded in runs/.

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something. runs/signoff.csv is
the sign-off command's record: vte's figures from the signed-off run of
commit 4e702da (runs/signoff-final.rst), its slacks renewed from release
1.0's layout (runs/verification-checks.rst), and vte_eco1's figures from
the ECO's record run (runs/eco-sync.rst), and vte_eco2's from ECO 2's
record run of commit 90ae3cd's build (runs/eco-timing.rst) with its four
audit figures from a record run of the audit alone
(runs/signoff-release.rst).
runs/signoff-release.rst keeps
the release runs of release 1.1 and release 1.0, ECO 2's release run of
commit 9004f4e, which failed on the record check, and the two earlier
release runs, of commits e1269a3 and f564841, which were stopped in the
timing audit. The picture above, runs/eco-sync-layout.png, was drawn by
`make picture` in the release run of commit 3d0deaf and is the same image
as in the ECO's build of commit a391192; release 1.0's layout, drawn in
its release run, is doc/layout.png, and ECO 2's, drawn in its record run
and again in its release run, the same image, is runs/eco-timing-layout.png.
