ECO 1, sync spacing: the miss and the first build
==================================================

The miss
--------

A probe copy of the RTL, changed only in the drain's free count early in
its run, printed a sync item 17 words after the previous one in the
reset_core run. Its traffic history differed from the released runs, so a
stress phase was added to the gathers run (commit 46cdee1): 3000 cycles of
8-element gathers of the longest deltas and records of the longest mask
code on every core, with the histogram of sync distances printed. On the
frozen RTL (commit b74b315):

.. code-block:: text

   sync distances in core words (buffer): 703 intervals, min 11, max 18,
   135 above 17, histogram 11:1 12:2 13:1 14:2 15:1 16:1 17:560 18:135
   ERROR at 2242.500 ns: buffer core 0: sync item in core word 1757,
   17 words after the sync item of word 1739

The sign-off's bench and its gate-level runs of both netlists fail the
same way (four-state run above, the sign-off's run at 2253.5 ns). The
gathers runs stand in signoff/pending. With the pending rows in, the sign-off's function
checks on release 1.0's configuration read (CI's command in a fresh clone
of commit 2565808):

.. code-block:: text

   OPEN  bench        17 of 18 items passed, 38 s
   OPEN  coverage     1 of 2 items passed, 46 s
   OPEN  mutants      0 of 1 items passed, 52 s

Coverage and mutants need every run to pass, so they are measured on the
ECO's configuration. A run of the gate-level check at the same point gave
``FAIL gatesim 22 of 24 items passed``, the two gathers runs, before their
row was added. With the row in, `signoff run signoff/vte.toml --only
gatesim -j 8` on the release layout at commit e44a944 reads:

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed, 473 s
           fail synth/test=gathers: fails from seed1, seed2, seed3, ones: BENCH FAIL (158 errors), after:
           ERROR at 2253.500 ns: buffer core 0: sync item in core word 1755, 17 words after the sync item of word 1737
           fail final/test=gathers: (the same) A trace of the assembler showed the
cause that doc/eco-sync.rst sets out: the request at eight words, then up
to nine more words while the sync item waits for a beat start, passes the
slice and merge stages and the assembler stalls.

ECO 1 was designed and reviewed (doc/eco-sync.rst, doc/design_review.rst
rows E1 to E4) before its patches were written.

The build
---------

Run: `make eco1` and `make eco1-ci` at commit a391192 on a 15-core host,
from the release layout rebuilt in build/ (equal byte for byte to release
1.0: final.def 4a299f67f5e69f77e9ab6a7cfe494ca6, final.v
982bf0a7c3dd4037971fe1e4d95d5c4f). The ECO step ran in about a minute.

.. code-block:: text

   Before ECO, ss: setup WNS 10.1 ps, TNS 0.0 ps; hold WNS 24.3 ps, TNS 0.0 ps
   Before ECO, ff: setup WNS 108.7 ps, TNS 0.0 ps; hold WNS 8.6 ps, TNS 0.0 ps
   Removed cells: g_core\[0\].u_assembler._08450_ g_core\[1\].u_assembler._06454_
     g_core\[2\].u_assembler._08832_ g_core\[2\].u_assembler._08830_ g_core\[3\].u_assembler._08268_
   Added cells: eco_sync_request_any_0 eco_sync_request_0 ... eco_sync_request_any_3 eco_sync_request_3
   Router DRC violations: 0
   After ECO, extracted, ss: setup WNS 10.1 ps, TNS 0.0 ps; hold WNS 24.3 ps, TNS 0.0 ps
   After ECO, extracted, ff: setup WNS 108.7 ps, TNS 0.0 ps; hold WNS 8.6 ps, TNS 0.0 ps

The new gates sit beside their flops, and the request paths keep 106 to
155 ps of setup slack at SS. `make layout-changes` (scripts/def_changes.py)
compares the ECO's DEF with release 1.0's:

.. code-block:: text

   components: 276927 before, 276932 after
   removed: 25, of which fill and decap 20, logic 5
   added: 30, of which fill and decap 22, logic 8
   moved or changed: 9, of which fill and decap 9, logic 0
   nets: 139685 before, 139688 after
   nets removed: 5
   nets added: 8
   nets rerouted: 24

The 24 rerouted nets are the count bits' D nets, which gained the new
gates as loads, and the nets that lost the removed cells as loads; every
other net and every other cell is as in release 1.0. The flow checks of both modes read the same
figures as release 1.0's (shift hold +3.1 ps at FF, shift setup +566.6 ps
at SS).

.. list-table::
   :header-rows: 1

   * - check on the ECO's layout
     - result
   * - sign-off lock, design, bench on signoff/vte_eco1.toml
     - pass, bench 18 of 18 (gathers: distances 5 to 13, none above 16)
   * - make bench-internal on the patched RTL and bench
     - pass, 12 runs
   * - make flow-check, make shift-exceptions
     - pass
   * - make equiv, routed ECO netlist against the patched RTL
     - equivalent (exit 0, 34 s)
   * - sign-off equiv and rtl
     - pass (20,619 registers' next states proved)
   * - sign-off frozen
     - ports, pins, pin order, outline and clock tree unchanged; placement
       listed the five removed comparator cells, which the [frozen] table
       now names as its exception; with it, pass (7 of 7)
   * - sign-off coverage and mutants on signoff/vte_eco1.toml
     - pass: lines 100%, branches 98.529%; mutants 29 of 30 and 20 of 20,
       every mutant with the same verdict as on release 1.0's bench of
       commit 39199b1 (some caught by another run first), the same
       survivor acc_q[357]
   * - sign-off size, placement, structure, grid, crossings, macros,
       electrical, slack, routing, equiv, rtl
     - pass (a partial run at commit a391192, stopped in the timing audit
       of its clocks check, which the record run below repeats)

From the ECO's function checks (CI's ECO command, commit 2b5f8b2) and the
partial run at commit a391192 (before the [frozen] exception was written):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 246 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  crossings    9 of 9 items passed, 220 s
   FAIL  frozen       5 of 6 items passed, 381 s
           fail placement: 5 changes: g_core[0].u_assembler._08450_ (removed), ...
   PASS  equiv        6 of 6 items passed, 416 s
           pass registers: 20619 of 20619 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 437 s
   PASS  electrical   13 of 13 items passed, 526 s
   PASS  slack        36 of 36 items passed, 528 s
   PASS  routing      6 of 6 items passed, 1124 s

With the exception written (`--only frozen,goals`, commit 9b24c80's
configuration), the frozen check passes and the ECO's own goals hold; the
locked goals had no figure in a run this short:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 255 s
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           pass cells_added: 8 (at most 8)
           pass cells_moved: 0 (at most 0)
   figures: cells_added=8 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=37

The sign-off counts 37 nets rerouted: the 24 of make layout-changes and
the 13 nets removed or added.

The bench figures of the patched design: records per cycle 4.000,
addresses per lane per cycle 1.000, record latency 10 cycles (the ECO's
sign-off bench at commit a391192); the latency run writes 75 words where
the released design writes 69.

The project's checks on the ECO's layout (`make BUILD=build/eco1
LAYOUT=eco1 RELEASE_BUILD=build project-checks`, commit 2565808) all
passed: the bound checks, the hand-off views and their read-back (model
within 1.2 ps of the flat reading at SS), the picture, the clock report
(core_clk 330.8 to 375.4 ps over 20,238 sinks, skew 44.6 ps at SS, the
same figures as release 1.0), reset X on the patched RTL and on the
ECO's synthesized netlist, the scan shift simulation on the routed ECO
netlist (16 chains), the shift exceptions, the flow checks and
equivalence.

Record of the ECO's figures
---------------------------

A release run compares its figures with runs/signoff.csv, and the command
refuses to write that record in a release run. `signoff run
signoff/vte_eco1.toml -D build=build --only bench,size,placement,routing,slack,power,sdc,constrained,exceptions,clocks --record -j 6`
at commit a391192's layout (its [frozen] exception added) ran from 07:19
to 10:36 on an otherwise quiet host and wrote the 16 figures of
vte_eco1. Every check passed; the timing audit took 3 hours 15 minutes.

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  power        5 of 5 items passed, 644 s
   PASS  slack        36 of 36 items passed, 715 s
   PASS  routing      6 of 6 items passed, 965 s
   PASS  exceptions   3 of 3 items passed, 11696 s
   PASS  clocks       16 of 16 items passed, 11696 s
   PASS  constrained  19 of 19 items passed, 11696 s
   PASS  sdc          23 of 23 items passed, 11698 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   slack setup/func/SS  0.00506 ns, u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46]
                        to u_drain.memory[814]$_DFFE_PP_/D
   slack hold/shift/FF  0.002023 ns, cpu2_addr_data[164] to g_core[2].u_slice.u_addr_skid.entry[1][164]$_DFFE_PP_/D
   power total          120.6 mW on the run test=workload, mode func, corner TT

The run noted, as release 1.0's did, that the false paths inside one clock
at constraints/shift.sdc line 79 need the project's proof or assertion
(make shift-exceptions proves them), and that paths and power through the
SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (vte)
     - ECO 1 (vte_eco1)
   * - setup slack
     - 5.06 ps (SRAM read into the drain, func SS)
     - 5.06 ps, the same path
   * - hold slack
     - 1.531 ps (cpu2_addr_data[164], shift FF)
     - 2.023 ps, the same path
   * - power at TT, workload run
     - 120.57 mW (recorded at 4e702da)
     - 120.62 mW
   * - synthesized cells
     - 107,413
     - 107,653 (a new synthesis of the patched RTL, the reference for
       equivalence; the layout keeps release 1.0's cells)
   * - cell area, wire length
     - 18,352 um2 (release run), 1.2949e6 um (4e702da)
     - 18,352.2 um2, 1.28919e6 um
   * - exceptions, excepted and timed endpoints
     - 27, 1,068, 87,638
     - 27, 1,068, 87,638

The hold path gained 0.5 ps with the extraction of the ECO's layout; the
ECO did not touch it.

The rest of the sign-off on the ECO's layout (IR, DRC, LVS, gate-level
runs, corners, parasitics and the rest) ran in the release run of release
1.1, commit 3d0deaf, which ended in SIGNOFF PASS on the same layout, equal
byte for byte to the build above (runs/signoff-release.rst, Release 1.1).

The picture of the ECO's layout, drawn by make picture in the build of
commit a391192, is runs/eco-sync-layout.png. It differs from release
1.0's (doc/layout.png) only where the new gates and their fill sit.

The sync model against the RTL
------------------------------

make sync-model-check at commit 4e7a374 (host of 15 cores, one thread,
6 s) stepped the sync search's assembler model beside a simulation of one
word assembler, on 24 streams of 2,500 random segment offers each, and
compared the model's state with the RTL's registers after every cycle.
From its log:

.. code-block:: text

   sync model check on rtl: request at since_sync >= 8, 216 plain and 217 sync lengths, ...
   streams: 24, cycles compared: 61001, offers: 60000
   PASS sync model: 61001 cycles in 24 streams agree with the RTL
   sync model check on build/eco1/src/rtl: request at since_sync >= 4, 216 plain and 217 sync lengths, ...
   streams: 24, cycles compared: 60923, offers: 60000
   PASS sync model: 60923 cycles in 24 streams agree with the RTL
   CASE PASS: FAIL sync model: stream 0, cycle 9 of the stream (trace cycle 9)
   CASE PASS: FAIL sync model: stream 0, cycle 1 of the stream (trace cycle 1)

Each stream reached the boundaries that the model's rules turn on: takes
that leave the fill one below, at and one above a full word and the stall
fill, sync takes at the base where the sync item changes slot, partial
words that leave by age, and the count at saturation. The two bad inputs
are a model whose request threshold is one too high (sync_request_q
differs at cycle 9) and an RTL copy whose count since the last sync steps
by two (since_sync_q differs at cycle 1). Changing each of the model's
other numbers by one (scripts/sync_model_check.py --perturb, run once
outside the make target): FULL_FILL, STALL_FILL,
SLOT_SIZE, AGE_LIMIT, COUNT_SECOND, both count resets, SATURATION, SLOTS
and one bit less of base_q are caught. A bit more of base_q or of fill_q,
the count's width and the age ceiling are not, since no reachable state
comes near them (base_q stays under 285, the count within -2 to 8, the
ages at most 2, 1 and 0, which the search's 10,177 assembler states
confirm). What is not compared: the slice's part of the model and the
search's bound, the packer's clock gate, and the registers that the model
does not hold (the accumulator, item starts and word contents). The
streams place sync segments anywhere, back to back too, which the slice
never does, and the segment lengths come from the same parser as the
model.
