# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Routed layout of commit 4e702da: slices 0 to 3 blue, cyan, green and olive from west to east, packer rose, bank array SRAMs pale purple, drain orange; the core_clk trunk in black with its 13 regional gates as white squares; supply grid hidden](doc/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, the
clock trunk as built is doc/trunk.rst, and chip integration is in
doc/integration.rst.

**Status: signed off.** One `make signoff` from a fresh checkout of commit
4e702da ends in SIGNOFF PASS (27 checks pass; lock, frozen, antenna,
rebuilt, levels, faults and record have nothing to judge there, and lock
passes in the project's own checkout). The project's own checks pass on the
same build. Release 1.0 is not made yet (see Open).

## Targets and results

Every figure below comes from one run, `make signoff SIGNOFF_ARGS=--record`
in a fresh checkout of commit 4e702da (the flow from RTL to GDS, the
project's own checks, then the full `signoff run`), unless the row names
another run. RTL is frozen at commit b74b315.

| target | limit | measured | check |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | sign-off bench (run workload) |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 | sign-off bench (run workload) |
| record latency without contention | at most 12 cycles | 10 | sign-off bench (run latency) |
| setup, func and shift, SS | 0 ps | +15.0 ps (worst over modes and corners) | sign-off slack |
| hold, func and shift, SS, TT and FF | 0 ps | +3.1 ps (worst over modes and corners) | sign-off slack |
| setup and hold, the flow's own reading | 0 ps | func setup +6.0 ps at SS, hold +8.0 ps at FF; shift hold +3.6 ps at FF | make flow-check |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | 334.1 to 376.5 ps, mean 350.4 ps | make clock-report |
| core_clk skew | at most 60 ps | 42.4 ps (SS), 37.3 ps (FF) | make clock-report |
| fab_clk insertion and skew | at most 380 ps, 60 ps | 272.6 ps, 28.7 ps (SS); 169.0 ps, 19.3 ps (FF) | make clock-report |
| pulse width at regional gates and behind them | Liberty min_pulse_width | worst slack 224.0 ps (SS), 230.1 ps (FF); SRAM pins have no limit | make clock-report |
| core_clk flops behind regional gates | at least 85% | 99.5% | make clock-report |
| SLVT share of cells | at most 32% | 23.5% | make clock-report |
| utilization | 62% at placement | 62.9% placed, 65.0% routed | make check-floorplan (CI run of 4e702da in a clean clone), make clock-report |
| die | at most 64,200 um2 | 352.35 x 181.98 um = 64,121 um2 (frozen) | sign-off goals |
| static IR drop per rail | at most 3% | 0.47% VDD, 0.44% VSS (3.31 and 3.07 mV) | sign-off ir |
| power at full rate | none | 120.6 mW at TT on the workload run (SRAMs estimated at 1.5 mW each) | sign-off power |
| slew, capacitance | Liberty limits (slew 320 ps) | no miss | sign-off electrical |
| router DRC, overflow | 0 | 0, 0 | flow, sign-off routing |
| DRC and LVS | clean | pass (the deck on 137 of 684 windows drawn by the command); LVS pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved | make equiv, sign-off equiv and rtl |
| gate-level runs of the bench | pass | 24 of 24 | sign-off gatesim |
| clock-domain crossings | each listed | 9 of 9 | sign-off crossings |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285 flops; shift simulation passes | make check-floorplan (CI run of 4e702da), make scan-shift |
| four-state reset, control outputs known | no X | pass on RTL and netlist | make reset-x |
| cells | planned 106,000 (locked ceiling 160,000 x 1.5) | 107,160 counted by sign-off, buffers and ties aside; 105,870 by the synthesis count (make synth on build/alt6, the same netlist); 32 macros | sign-off size |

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
  fab resets (282 core, 220 fab and 51 ring cases in the four-state
  simulator; each window is measured in the run, so the counts differ
  slightly between simulators).
* Flow from synthesis to GDS with a frozen outline, a designed floorplan
  and grid, scan swap and 16 stitched chains, a clock trunk to 13 regional
  gates, routing, and an ECO on the routed database in three sessions
  (func, func, shift), each with one mode's constraints
  (runs/eco-modes.rst).
* Hand-off views from `make handoff`: GDS, LEF abstract, Liberty at SS, TT
  and FF (one session a corner), netlist, SPEF, and SDC of both modes at
  each corner that reads with no outside file. `make readback` reads them
  as a level above would and passes at SS and FF (runs/handoff-readback.rst).
* Full sign-off: SIGNOFF PASS on the clean build (runs/signoff-final.rst),
  with runs/signoff.csv written by that run. Setup was closed in the
  flow's own reading too, and shift hold, the three slews and the
  crossings that the last full run had left open are closed
  (runs/eco-modes.rst). signoff/pending has no row.

Since that run (commits after 2e8fc5e, figures in runs/clock-insertion.rst
from build/alt10; no full sign-off of them yet):

* Clock insertion is balanced, trimmed and reported without the
  constraints' derates. The layout of 4e702da read 333.7 ps mean and three
  sinks below 320 ps that way; build/alt10 reads 330.8 to 375.4 ps, mean
  347.9 ps. The ECO pads core-input hold by 15 ps instead of 10.
* The grid declares its M8 straps as block pins too, so the LEF abstract
  has supply pins on M8 and M9; the read-back and the floorplan check look
  for both.
* The read-back keeps the hand-off SDC's derates, and the Liberty models
  then match the router's flat reading within 1.2 ps (SS) and 0.3 ps (FF)
  on build/alt10, with the gap bounded at 3 ps.
* The hold false paths of shift mode are proved on the routed netlist
  (make shift-exceptions, 334 pins).
* The hand-off SDC's latency tables give the reference register's arrival
  without derates too, which agrees with the clock report's mean.

Open:

* Release 1.0 is not made. A release run (`make signoff
  SIGNOFF_ARGS=--release`) compares its figures with runs/signoff.csv,
  which the run above wrote, and has not been run.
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
| `make ci` | the test command: sign-off lock, design, bench, mutant and coverage checks; synthesis, floorplan, placement and the floorplan and scan rules; early sign-off of the placed DEF; clock tree, routing, ECO and the final flow checks of both modes against signoff/pending; equivalence of the routed netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `gds` | the flow stages; synthesis and placement are redone when their inputs' content changes |
| `make clock-report` | insertion, skew and pulse width per region, gated share, SLVT share and utilization, at SS and FF |
| `make scan-shift`, `make reset-x`, `make equiv` | scan shift simulation, four-state reset simulation, equivalence |
| `make handoff`, `make readback` | the hand-off views in build/handoff, and their read-back |
| `make picture` | the layout picture by region, from the routed DEF |
| `make signoff` | everything above, then the full `signoff run signoff/vte.toml` (SIGNOFF_ARGS takes `--record` or `--release`) |

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something; runs/signoff.csv is
the sign-off command's record of the run named above, and
runs/signoff-final.rst keeps its verdicts and report excerpts. The picture
above was drawn by `make picture` in that run.
