# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout, clean build of commit 3f17a30, supply grid hidden](doc/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review of the plan is doc/design_review.rst.

**Status: not signed off.** The last full sign-off run (build/signoff-full3)
ends in SIGNOFF FAIL: 17 checks pass, and the rest are listed in
signoff/pending and below. Its timing audit (checks clocks, sdc,
constrained, exceptions) ran past the command's 60-minute time-out and has
no verdict; the configuration now raises patience, and the early sign-off
of the placed layout, run in CI, passes sdc, constrained and exceptions.
The goals check passes. RTL is frozen at commit b74b315.

## Targets and results

Layout figures come from a clean build of the flow of commit 1e6487a with
the constraints of commit 0d4a27a (build/alt3), and from its full sign-off
run with the constraints of commit 82f45fc (build/signoff-full3), unless
the row names another run. The bench figures
come from commit 949c250 and were repeated by every later bench run.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | bench run workload |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 | bench run workload |
| record latency without contention | at most 12 cycles | 10 | bench run latency |
| setup, func and shift, SS | 0 ps | met | sign-off slack |
| hold, func, SS, TT and FF | 0 ps | met | sign-off slack |
| hold, shift, FF | 0 ps | -2.1 ps on 12 core-port inputs | sign-off slack |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | met, mean 346.7 ps | make clock-report (alt3) |
| core_clk skew, SS and FF | at most 60 ps | 38.7 and 36.0 ps | make clock-report (alt3) |
| fab_clk insertion and skew | at most 380 ps, 60 ps | met at both corners | make clock-report (alt3) |
| core_clk flops behind regional gates | at least 85% | 99.5% | make clock-report |
| SLVT share of cells | at most 32% | 14.3% | make clock-report (alt2) |
| utilization at placement | 62% | 62.9% | make check-floorplan |
| die | near 2:1 | 352.35 x 181.98 um (64,121 um2); core 350.19 x 179.82 um | floorplan |
| static IR drop per rail | at most 3% | 0.46% (VDD and VSS, 120 mW at TT) | sign-off ir |
| slew | at most 320 ps | 3 pins over at SS (worst 510 ps) | sign-off electrical |
| router DRC, overflow | 0 | 0, 0 | flow, sign-off routing |
| DRC and LVS | clean | pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | pass on the synthesized and final netlists | sign-off gatesim |
| clock-domain crossings | each listed | pass after the stitcher fix (build/alt5, commit e5eba4f); the full run found one first stage feeding a lockup latch | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285 flops, shift simulation passes | make scan-shift (placed netlist of commit 7148965) |
| four-state reset, control outputs known | no X | pass on RTL and netlist | make reset-x (commit b74b315) |
| cells | about 80,000 | 105,870 standard cells, 32 macros (LANES = 2) | synthesis |

doc/trunk.rst gives the clock per region as built.

## Closed and open

Closed:

* Specification, interface notes, design review table (R1 to R12 and the
  six cases S1 to S6 of the second reading), each case with its test.
* RTL of every unit at full size, LANES = 2 from the first cell count.
* Reference model and self-checking testbench: twelve runs pass, the three
  locked goals are met, coverage passes, mutants 29 of 30 and 20 of 20
  caught (the survivor changes a bit that no reachable state sets).
* Flow from synthesis to GDS: floorplan from the data flow, supply grid to
  M9, scan swap and stitching, a clock trunk to 13 regional gates balanced
  on the extracted layout, routing, a scripted ECO on the routed database
  and the GDS merge. Clock, gating, SLVT, utilization and IR targets met.
* Hand-off views from the Makefile (`make handoff`), built once on the
  layout of commit e5eba4f (build/alt5); they have not been read back by a
  level above.
* Sign-off passes lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, placement, macros, grid, routing, parasitics,
  corners, power, ir, drc and lvs.

Open (each in signoff/pending with its figure):

* Hold in shift mode at FF, -2.1 ps on 12 core-port input paths: the flow
  repairs hold in func only. The run read shift constraints that also cut
  output-port hold; the committed ones keep it, and an earlier layout read
  -171 ps there.
* Three slews above 320 ps, at a repair buffer and a clock mux select.
* The stitcher now keeps synchronizer first stages off tree boundaries;
  crossings and structure pass on a layout built with it (build/alt5), which
  has not had a full sign-off.
* The flow's own setup reading after the ECO is -8 to -36 ps at SS on three
  clean builds, where sign-off's extraction of the build/alt3 layout meets
  setup. A second ECO round was not tried.
* No runs/signoff.csv yet, since no full run has finished with --record.
* The locked planned size (160,000 cells) is twice the hand-off sheet's
  80,000; listed as cells_limit.

Tools that the flow names are described in tools/README.rst, with their
versions and the step each runs.

## Building

Tools needed: the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools described in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing and the final flow checks against signoff/pending; equivalence of the synthesized netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stages; each is redone when its inputs' content changes |
| `make clock-report` | core_clk and fab_clk insertion and skew per region, gated share, SLVT share, at both corners |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, and the SDC of both modes |
| `make signoff` | everything above, then the full `signoff run signoff/vte.toml` |

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something.
