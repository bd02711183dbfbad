# Crediton-VTE vector trace encoder

The vector trace encoder takes retirement records and element addresses from
the four cores of one CPU cluster, compresses them into one stream per core,
and keeps the words in a 64 KB circular trace buffer of 32 SRAM macros. A
drain streams the buffer to the mesh stop through an asynchronous FIFO, and a
register ring configures the block. It is one flat ASAP7 level, `vte`, with
core_clk at 680 ps behind 13 regional clock gates, signed off in modes `func`
and `shift`.

![Placed and routed layout](doc/layout.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review of the plan is doc/design_review.rst.

**Status: not signed off.** The last full sign-off run ends in SIGNOFF FAIL;
its misses are listed in signoff/pending and below. RTL is frozen at commit
b74b315 (see doc/plan.rst, Size and Resets).

## Targets and results

Figures come from the clean build of commit 3f17a30 (build/alt2) and its
full sign-off run (build/signoff-full2), unless the row names another run.
The bench figures come from commit 949c250.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, four cores | at least 4.0 | 4.000 | bench run workload |
| addresses per lane per cycle, four cores gathering | at least 1.0 | 1.000 | bench run workload |
| record latency without contention | at most 12 cycles | 10 | bench run latency |
| setup, func, SS | 0 ps | -28.9 ps (77 endpoints) | sign-off slack |
| hold, func, SS and FF | 0 ps | met | sign-off slack |
| setup and hold, shift | 0 ps | setup met; hold -289 ps | sign-off slack |
| core_clk insertion at every sink, SRAM pins included, SS | 320 to 380 ps | 332.1 to 367.1 ps, mean 348.5 | make clock-report |
| core_clk skew, SS and FF | at most 60 ps | 35.0 and 33.0 ps | make clock-report |
| fab_clk insertion and skew, SS | at most 380 ps, 60 ps | 226.4 ps, 22.1 ps | make clock-report |
| core_clk flops behind regional gates | at least 85% | 99.5% | make clock-report |
| SLVT share of cells | at most 32% | 14.3% | make clock-report |
| utilization at placement | 62% | 62.9% | make check-floorplan |
| die | near 2:1 | 352.35 x 181.98 um (64,121 um2); core 350.19 x 179.82 um | floorplan |
| router DRC, overflow | 0 | 0, 0 | flow |
| DRC and LVS | clean | pass | sign-off drc, lvs |
| equivalence, routed netlist to RTL | proved | proved (23 s) | make equiv, sign-off equiv and rtl |
| static IR drop | at most 3% | not measured (workload failed on the netlist) | sign-off ir |
| scan chains | 16, equal within one flop | 16 of 1,284 or 1,285, shift simulation passes | make scan-shift (placed netlist of commit 7148965) |
| four-state reset, control outputs known | no X | pass on RTL and netlist | make reset-x (commit b74b315) |
| cells | about 80,000 | 105,870 standard cells, 32 macros (LANES = 2) | synthesis |

## Closed and open

Closed:

* Specification, interface notes, design review table (R1 to R12 and the
  six cases S1 to S6 of the second reading).
* RTL of every unit at full size, LANES = 2 from the first cell count.
* Reference model and self-checking testbench: twelve runs pass, the three
  locked goals are met, coverage passes, mutants 29 of 30 and 20 of 20
  caught (the survivor changes a bit that no reachable state sets).
* Flow from synthesis to GDS with scan stitching, a clock trunk to 13
  regional gates, routing and a GDS merge; core_clk, fab_clk, gating and
  SLVT targets met on the routed layout with extracted parasitics.
* Equivalence of the routed netlist, DRC and LVS in sign-off.

Open (each in signoff/pending with its figure):

* Setup at SS in func, -28.9 ps in sign-off, in the lane and assembler
  paths. A scripted ECO stage on the routed database is being added.
* Hold in shift mode (-289 ps): hold is repaired in func only.
* Clock ports drive their scan muxes with no buffer, and three slews on the
  mux select nets exceed 320 ps.
* Gate-level runs, power and IR drop on the final netlist: the last full run
  failed them on a bench check of scan_out that did not hold for a stitched
  netlist; the check is corrected and not yet rerun there.
* Crossings and lockup latches are now listed in the configuration and not
  yet rerun.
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
| `make signoff` | everything above, then the full `signoff run signoff/vte.toml` |

build/ holds every result and is never committed. runs/ keeps the table of
runs and a record of each run that decided something.
