# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout of release 1.0 (commit 64dfc67), drawn by make picture in its release run: slices 0 to 3 blue, cyan, green and olive from west to east, packer rose, bank array SRAMs pale purple, drain orange; the core_clk trunk in black with its 13 regional gates as white squares; supply grid hidden](doc/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
clock trunk as built is doc/trunk.rst, chip integration is in
doc/integration.rst, and ECO 1 on release 1.0 is doc/eco-sync.rst.

**Status: release 1.0 is commit 64dfc67, signed off.** One
`make signoff SIGNOFF_ARGS=--release` from a fresh checkout of commit
64dfc67 ended in SIGNOFF PASS under the release bars, with every project
check passing (runs/signoff-release.rst). Since then, commits dd8eea8 and
39199b1 add checks that close the three weaknesses of the verification
that release 1.0 listed, on the same RTL and layout
(runs/verification-checks.rst). A saturated phase added to the bench's
gathers run (commit 46cdee1) then showed that release 1.0 breaks the rule
on sync item spacing by one word; that miss stands in signoff/pending.
ECO 1 (doc/eco-sync.rst, reviewed before its patch) mends it on release
1.0's routed database: `make eco1` builds it, its netlist is proved equal
to the patched RTL, and its bench and flow checks pass
(runs/eco-sync.rst). Neither the new checks nor the ECO is signed off yet:
that is the release run of release 1.1, on the ECO's layout, not yet made.
The figures below are release 1.0's unless a row says otherwise.

## Targets and results

Every figure below comes from the release run of commit 64dfc67, through the
check named in the last column. Figures of the sign-off command are read
from its report.json. RTL is frozen at commit b74b315.

| target | limit | measured | check |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | sign-off bench (run workload) |
| sync item spacing (architecture: one in every 16 words of a core) | at most 15 words between consecutive sync items | release 1.0: up to 17 under saturated gathers (a miss, signoff/pending; sign-off bench of commit 46cdee1, 135 of 703 intervals); ECO 1: 4 to 12 (sign-off bench of commit a391192) | sign-off bench (run gathers) |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 | sign-off bench (run workload) |
| record latency without contention | at most 12 cycles | 10 | sign-off bench (run latency) |
| setup, func and shift, SS | 0 ps | +5.1 ps, an SRAM read into the drain's memory (func); shift +568.2 ps | sign-off slack |
| hold, func and shift, SS and FF | 0 ps | +1.5 ps, cpu2_addr_data[164] in shift at FF; func +5.7 ps at FF, +27.5 ps at SS | sign-off slack |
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
| static IR drop per rail | at most 3% | 0.51% VDD (3.56 mV), 0.47% VSS (3.30 mV) | sign-off ir |
| power at full rate | none | 120.05 mW at TT on the workload run, SRAMs estimated at 1.5 mW each | sign-off power |
| slew, capacitance | Liberty limits (slew 320 ps) | no miss | sign-off electrical |
| router DRC, overflow | 0 | 0, 0 | flow, sign-off routing |
| DRC and LVS | clean | pass (the deck on the windows drawn by the command); LVS pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | 24 of 24 | sign-off gatesim |
| clock-domain crossings | each listed | 9 of 9 | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285 flops, 44 lockup latches; shift simulation passes | make scan-shift |
| hold false paths of shift mode | proved | 334 pins in 5 patterns | make shift-exceptions |
| four-state reset, control outputs known | no X | pass on RTL and netlist | make reset-x |
| hand-off views read back | model within 3 ps of flat | 1.2 ps (SS), 0.3 ps (FF) | make readback |
| constraints audit | sdc, clocks, constrained, exceptions pass | pass (sdc 23, clocks 16, constrained 19, exceptions 3 items) | sign-off timing audit |
| cells | planned 106,000 (locked ceiling 160,000 x 1.5) | 107,413 synthesized (107,160 without buffers and ties) | sign-off size |

## Release 1.0

Release 1.0 is commit 64dfc67, tagged `release-1.0`. Its release run is
recorded in runs/signoff-release.rst. It ships these views, which
`make handoff` builds in build/handoff from the routed layout:

| view | file |
|---|---|
| layout | vte.gds (cells and SRAM macros merged) |
| abstract | vte.lef (pins on the floorplan's sides and layers, obstructions over M1 to M7, supply pins on M8 and M9) |
| timing models | vte_ss.lib, vte_tt.lib, vte_ff.lib (one session a corner; arcs through the SRAMs rest on their typical-only view and are estimates) |
| netlist | vte.v (the routed netlist, scan and clock tree included) |
| parasitics | vte.spef (one extraction) |
| constraints | func_ss.sdc, func_tt.sdc, func_ff.sdc, shift_ss.sdc, shift_tt.sdc, shift_ff.sdc (each reads with no other file) |
| scan | scan_chains.txt (16 chains in order) |

To rebuild them, check out the tag and run `make handoff` (synthesis to
GDS and the views, about 20 minutes at the pinned thread counts). In the
three release runs the routed DEF, netlist, LEF, Liberty, SPEF and SDC
came out equal byte for byte, and the GDS differed only in the dates in
its headers. `make signoff SIGNOFF_ARGS=--release` repeats the release run;
beside the locked limits it took 6 hours 22 minutes on a 15-core host.

## Release 1.1, in preparation

Release 1.1 is to be release 1.0 with ECO 1 and the checks added since. Its
release run is `make signoff-eco1 SIGNOFF_ARGS=--release` from a clean
checkout: the release layout is rebuilt, the ECO step applied, and the
sign-off command runs on signoff/vte_eco1.toml with the project's checks
beside it, `make layout-changes` among them. The views come from
`make BUILD=build/eco1 LAYOUT=eco1 RELEASE_BUILD=build handoff` into
build/eco1/handoff. The run has not been made.

## Closed and open

Closed:

* Specification, interface notes and design review (R1 to R12, S1 to S6),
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
  the figures of the release run.
* Release 1.0: SIGNOFF PASS in the release run of commit 64dfc67
  (runs/signoff-release.rst). The earlier full sign-off of commit 4e702da
  (runs/signoff-final.rst) wrote runs/signoff.csv, which the release run's
  record check compared against. Its setup and hold slacks now hold the
  release layout's figures (+5.06 ps, +1.531 ps), written by
  `signoff run --only slack --record` on a rebuild equal byte for byte to
  release 1.0 (runs/verification-checks.rst). signoff/pending lists only
  the sync spacing miss found since (below).

Open:

* Sync item spacing in release 1.0: under saturated 8-element gathers of
  the longest deltas and records of the longest mask code, consecutive
  sync items of a core start up to 18 words apart (17 words between,
  where release 1.0's plan allowed 16 and the architecture 15), in 135 of
  703 intervals of the gathers run, on the RTL and on both netlists. The
  runs stay in as listed misses (signoff/pending). ECO 1 moves the sync
  request from eight words to four (doc/eco-sync.rst), which keeps the
  distance at 5 to 14 words under any traffic, and at 5 to 13 in the
  ECO's sign-off bench of commit a391192. The ECO's sign-off is the release run of release 1.1, not yet
  made; so far (runs of commits a391192 to 9b24c80) its bench, coverage and mutants, frozen check, bound checks, flow checks,
  shift exceptions, equivalence with the patched RTL, the project's
  checks on its layout and a sign-off run through the timing audit, which
  wrote its record to runs/signoff.csv, pass (runs/eco-sync.rst). The bound of
  14 rests on an exhaustive search over a model of the assembler that the
  project does not keep, and on the bench, not on a proof. Under sparse
  traffic the ECO costs about 10% of the buffer's history (a sync item
  every 5 words instead of every 9).
* The margins are thin: setup +5.1 ps on an SRAM read into the drain and
  hold +1.5 ps on a core input in shift at FF, both in sign-off's reading
  in the release run of commit 64dfc67. The SRAM read paths lost about
  10 ps between the layout of commit 4e702da and the release layout (a
  comparison of the release run of commit e1269a3, same layout, with a
  rebuild of 4e702da): the clocks at both ends moved together, the
  loss is in the data path and shows from the tree stage on, and the
  repair stops at its 10 ps margin, about 5 ps above sign-off's reading
  (runs/sram-read-path.rst). What in the tree stage caused it was not
  traced, and no fix was run.
* The hand-off SPEF is one extraction: the kit's RC rules have one corner,
  and sign-off, which reads the same rules, uses one extraction for every
  corner too.
* Three weaknesses of release 1.0, each with a check on the frozen RTL
  since commits dd8eea8 and 39199b1, to be closed by the release run of
  release 1.1 (runs/verification-checks.rst):

  * An early flush acknowledge, which no check at the ports tells apart.
    A check bound inside the drain (make bench-internal) now asserts that
    the acknowledge comes only with both write pointers cleared at a gated
    edge and nothing written since, and that no word from before a flush
    is read after it. It fails on the early-acknowledge copy and passes on
    the RTL. The sign-off's bench counts a bind as reaching inside the
    design, so this check runs only on the RTL in the four-state
    simulator; the sign-off's RTL, gate-level and mutant runs leave it out.
  * Wrap across a core reset: the bench's reset_core run now sweeps the
    core reset over the CONTROL copy of wrap written after stop and checks
    the overwrite, LOST, the loss marker and STATUS, and sets halt around a
    core reset. Only the 6 of 42 edges before the copy is captured can see
    a stale stop bit, and the halt case runs at one offset.
  * The surviving mutant, g_core[3].u_assembler.acc_q[357] stuck at 0 on
    the input that acc_kept takes while no word leaves. The bit itself is
    set in 10 of the 12 runs, always with a word leaving; the derivation
    from the assembler's widths shows that while no word leaves the
    accumulator is 0 above bit 239, and the bound check asserts that in
    every assembler in every run of make bench-internal. No port-level
    test can kill the mutant, and it stays a survivor of the draw.

* The flush acknowledge can rise on the clear of the request before: twice
  in reset_fab_ring, a fab reset raised the request again one core_clk
  cycle after it fell, and the acknowledge came on the previous cleared
  flag, with both pointers 0 and nothing written since. The order that
  the plan asks for holds, and each run counts these cases; a first form
  of the check that asked for a clear within the same request failed on
  them.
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
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; the bound checks of make bench-internal; synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing, ECO and the final flow checks of both modes against signoff/pending; the proof of the shift-mode false paths; equivalence of the routed netlist with the RTL; then ECO 1 with its sign-off lock, design, bench, mutant and coverage checks (which the release's configuration cannot measure while its gathers run fails), bound checks, flow checks, shift exceptions and equivalence with the patched RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | the flow stages; synthesis and placement are redone when their inputs' content changes |
| `make clock-report` | insertion, skew and pulse width per region, gated share, SLVT share and utilization, at SS and FF |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make bench-internal` | the bench's twelve runs on the RTL in the four-state simulator, with the checks bound inside the drain and the word assemblers (tb/vte_internal_checks.sv) |
| `make shift-exceptions` | proof on the routed netlist that the hold false paths of shift mode end on D pins that scan_en keeps unsampled |
| `make handoff`, `make readback` | the hand-off views in build/handoff, and their read-back |
| `make picture` | the layout picture by region, from the routed DEF |
| `make signoff` | the flow to GDS, then the full `signoff run signoff/vte.toml` with every target above run beside it (SIGNOFF_ARGS takes `--record` or `--release`) |
| `make eco1`, `make signoff-eco1` | ECO 1 on the release layout in build/eco1 (patched RTL and bench in build/eco1/src, synthesis of the patched RTL, the scripted ECO step, GDS), and `make signoff` on it with signoff/vte_eco1.toml |

tests/cases holds the bad inputs on which the project's own checks were
seen to fail, one script a case, each run by hand and recorded in runs/.

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something; runs/signoff.csv is
the sign-off command's record of the signed-off run of commit 4e702da, with
its slacks renewed from the release layout (runs/verification-checks.rst), and
runs/signoff-final.rst keeps its verdicts and report excerpts;
runs/signoff-release.rst keeps the release run of release 1.0 and the two
earlier release runs, of commits e1269a3 and f564841, which were stopped
in the timing audit. The picture above was drawn by `make picture` in the
release run of commit 64dfc67 (the same image as in the earlier release
runs); the ECO's layout, drawn in the build of commit a391192, is
runs/eco-sync-layout.png.
