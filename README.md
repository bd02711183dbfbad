# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout of commit e1269a3 (release run; the release run of f564841 built the same layout): slices 0 to 3 blue, cyan, green and olive from west to east, packer rose, bank array SRAMs pale purple, drain orange; the core_clk trunk in black with its 13 regional gates as white squares; supply grid hidden](doc/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
clock trunk as built is doc/trunk.rst, and chip integration is in
doc/integration.rst.

**Status: signed off at commit 4e702da; release 1.0 not made.** One
`make signoff SIGNOFF_ARGS=--record` from a fresh checkout of commit
4e702da ended in SIGNOFF PASS (runs/signoff-final.rst). Two release runs,
`make signoff SIGNOFF_ARGS=--release` from fresh checkouts of commits
e1269a3 and f564841, built the same layout, views and project checks, all
of which passed, and the sign-off command passed every check that ended
(23 passed, 3 not applicable). Both were stopped in the command's timing
audit, which the checks sdc, clocks, constrained and exceptions wait for,
when the time available for them ran out, so neither has a verdict
(runs/signoff-release.rst). On this host the whole release run takes
about 7 hours. The checks that ended ran about twice as fast on the host
of the 4e702da run, which ended its audit in 141 minutes; whether the
layout's changes since then slow the audit was not measured. Nothing in
the design is known to stand in its way.

## Targets and results

Every figure below comes from the release run of commit e1269a3, through
the check named in the last column, unless the row names another run. The
release run of commit f564841 built the same layout and printed the same
figures in every check that ended. The sign-off command's figures are read from the logs and timing facts that
its finished checks left, since its report is written only at the end of
a run. RTL is frozen at commit b74b315.

| target | limit | measured | check |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 (run of 4e702da; the bench check passes in the release run) | sign-off bench (run workload) |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 (as above) | sign-off bench (run workload) |
| record latency without contention | at most 12 cycles | 10 (as above) | sign-off bench (run latency) |
| setup, func and shift, SS | 0 ps | +5.1 ps, an SRAM read into the drain's memory (func); shift +568.2 ps | sign-off slack (timing facts) |
| hold, func and shift, SS, TT and FF | 0 ps | +1.5 ps, cpu2_addr_data[164] in shift at FF; func +5.7 ps at FF | sign-off slack (timing facts) |
| setup and hold, the flow's own reading | 0 ps | func setup +10.1 ps at SS, hold +8.6 ps at FF; shift hold +3.1 ps at FF | make flow-check |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | 330.8 to 375.4 ps, mean 347.9 ps, over 20,238 sinks (without derates) | make clock-report |
| core_clk skew | at most 60 ps | 44.6 ps (SS), 35.7 ps (FF) | make clock-report |
| fab_clk insertion and skew | at most 380 ps, 60 ps | 256.9 ps, 31.0 ps (SS); 158.7 ps, 20.3 ps (FF) | make clock-report |
| pulse width at regional gates and behind them | Liberty min_pulse_width | worst slack 261.3 ps (SS), 294.7 ps (FF); SRAM pins have no limit | make clock-report |
| core_clk flops behind regional gates | at least 85% | 99.5% (20,098 of 20,206) | make clock-report |
| SLVT share of cells | at most 32% | 20.1% | make clock-report |
| utilization | 62% at placement | 62.9% placed (make check-floorplan, CI run of commit 7d0f278, the same placement), 64.8% routed | make clock-report |
| die | at most 64,200 um2 | 352.35 x 181.98 um = 64,121 um2 (frozen) | outline; sign-off goals did not run in the release run |
| static IR drop per rail | at most 3% | 0.51% VDD (3.56 mV), 0.47% VSS (3.30 mV) | sign-off ir (its analysis logs) |
| power at full rate | none | 120.05 mW at TT on the workload run, SRAMs estimated at 1.5 mW each (sign-off power on build/alt10, whose routed DEF is identical; the release run's power check passed) | sign-off power |
| slew, capacitance | Liberty limits (slew 320 ps) | no miss | sign-off electrical |
| router DRC, overflow | 0 | 0, 0 | flow, sign-off routing |
| DRC and LVS | clean | pass (the deck on 137 of 684 windows drawn by the command); LVS pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | 24 of 24 | sign-off gatesim |
| clock-domain crossings | each listed | 9 of 9 | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285 flops, 44 lockup latches; shift simulation passes | make scan-shift |
| hold false paths of shift mode | proved | 334 pins in 5 patterns | make shift-exceptions |
| four-state reset, control outputs known | no X | pass on RTL and netlist | make reset-x |
| hand-off views read back | model within 3 ps of flat | 1.2 ps (SS), 0.3 ps (FF) | make readback |
| constraints audit | sdc, clocks, constrained, exceptions pass | not ended in the release run; passed at 4e702da, with the same constraints | sign-off timing audit |
| cells | planned 106,000 (locked ceiling 160,000 x 1.5) | 107,160 at 4e702da; the release run's size check passed | sign-off size |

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
  the figures of the release run's layout.
* Full sign-off: SIGNOFF PASS on the clean build of commit 4e702da
  (runs/signoff-final.rst), with runs/signoff.csv written by that run.
  signoff/pending has no row.

Open:

* Release 1.0 is not made. The release runs of commits e1269a3 and
  f564841 passed the flow, the views and their read-back, the project's own
  checks and 23 sign-off checks (3 more not applicable), but neither
  finished the sign-off command's timing audit in the time available for
  it, so neither has a verdict (runs/signoff-release.rst). The audit
  traces each of the 2,461 ports alone, twice in each mode. In the run of
  f564841, with nothing else on the machine, mode func ended its audit
  after 3 hours 35 minutes, and mode shift traced 17 ports a minute in its
  first pass and 12 in its second, so it needs close to six hours, where
  the run of 4e702da ended the audit in 141 minutes on a host about twice
  as fast. Levels, goals, faults and record follow the audit and were not
  reached. Since 4e702da the constraints are unchanged apart from a comment, but
  the layout changed (insertion balanced without derates, M8 supply pins,
  hold pad), so the audit's pass at 4e702da does not carry over.
* The margins are thin: setup +5.1 ps on an SRAM read into the drain and
  hold +1.5 ps on a core input in shift, both in sign-off's reading in the
  release run of commit e1269a3. The SRAM read paths lost about 10 ps
  between the layout of commit 4e702da and the release run's: the clocks
  at both ends moved together, the loss is in the data path and shows from
  the tree stage on, and the repair stops at its 10 ps margin, about 5 ps
  above sign-off's reading (runs/sram-read-path.rst). What in the tree
  stage caused it was not traced, and no fix was run.
* The hand-off SPEF is one extraction: the kit's RC rules have one corner,
  and sign-off, which reads the same rules, uses one extraction for every
  corner too.
* Weaknesses found and not mended: a copy of the RTL that acknowledges the
  FIFO flush before the write pointer is cleared passes every bench run.
  The clear still follows one core_clk edge later and the fab_clk side
  waits for the acknowledge to go and return, so no check at the ports
  was found that tells the two apart; an assertion inside the drain or a
  proof would, and neither was written. The reset sweeps check that stop
  mode is kept after a core reset but not that wrap is kept. The lone
  mutant that survives the sign-off draw changes a bit that no reachable
  state sets.
* Not run: flat timing of the block inside a chip (there is no top here);
  the DRC deck on the windows that the command did not draw.

The tools that the flow names are described in tools/README.rst, with their
versions and the step each runs.

## Hand-off views

`make handoff` builds them in build/handoff from the routed layout (19
minutes in the release run, flow included, at 4 threads):

| view | file |
|---|---|
| layout | vte.gds (cells and SRAM macros merged) |
| abstract | vte.lef (pins on the floorplan's sides and layers, obstructions over M1 to M7, supply pins on M8 and M9) |
| timing models | vte_ss.lib, vte_tt.lib, vte_ff.lib (one session a corner; arcs through the SRAMs rest on their typical-only view and are estimates) |
| netlist | vte.v (the routed netlist, scan and clock tree included) |
| parasitics | vte.spef (one extraction) |
| constraints | func_ss.sdc, func_tt.sdc, func_ff.sdc, shift_ss.sdc, shift_tt.sdc, shift_ff.sdc (each reads with no other file) |
| scan | scan_chains.txt (16 chains in order) |

## Building

Tools needed: the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
tools/README.rst, OpenROAD and KLayout for the clock report, the picture
and the GDS merge, Verilator, Python 3 and GNU make. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing, ECO and the final flow checks of both modes against signoff/pending; the proof of the shift-mode false paths; equivalence of the routed netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | the flow stages; synthesis and placement are redone when their inputs' content changes |
| `make clock-report` | insertion, skew and pulse width per region, gated share, SLVT share and utilization, at SS and FF |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make shift-exceptions` | proof on the routed netlist that the hold false paths of shift mode end on D pins that scan_en keeps unsampled |
| `make handoff`, `make readback` | the hand-off views in build/handoff, and their read-back |
| `make picture` | the layout picture by region, from the routed DEF |
| `make signoff` | everything above, then the full `signoff run signoff/vte.toml` (SIGNOFF_ARGS takes `--record` or `--release`) |

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something; runs/signoff.csv is
the sign-off command's record of the signed-off run of commit 4e702da, and
runs/signoff-final.rst keeps its verdicts and report excerpts;
runs/signoff-release.rst keeps what the release runs of commits e1269a3
and f564841 reached. The picture above was drawn by `make picture` in
the release runs.
