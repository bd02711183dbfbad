Release runs
============

Six release runs in a fresh clone beside the locked limits. The run of
commit 97f19d1, ``make signoff SIGNOFF_ARGS=--release`` of the layout of
rtl/, was stopped in the timing audit when the time available for it ran
out, with no check failed; release 2.0 is not made. The run of
commit 9004f4e, ``make signoff-eco2 SIGNOFF_ARGS=--release``, ended in
SIGNOFF FAIL on the record check alone, so release 1.2 is not made. The
run of commit 3d0deaf, ``make signoff-eco1 SIGNOFF_ARGS=--release``, ended
in SIGNOFF PASS and makes release 1.1. The three runs before it,
``make signoff SIGNOFF_ARGS=--release``, built the same release layout.
The third, of commit 64dfc67, ended in SIGNOFF PASS and makes release
1.0. The first two were stopped in the sign-off command's timing audit
when the time available for them ran out.

Release run of commit 97f19d1, stopped in the timing audit
----------------------------------------------------------

Run: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
97f19d1 beside the locked limits, build folder of its own outside the
clone, on a host with 15 cores and 47 GB (sign-off at -j 6), started at
05:11 with nothing else heavy beside it. The make built the layout of
rtl/ from synthesis to GDS (PNR_THREADS 4) in 15 minutes, so that
``signoff run signoff/vte.toml -D build=build -j 6 --release`` began at
05:26. signoff/pending held no row. The project's checks ran beside it
from 05:26 to 05:47, all passing. The run was stopped at 10:44, in the
timing audit of mode shift, when the time available for it ran out; it
gave no verdict and release 2.0 is not made.

The layout equals that of the record run of commit 3cd365c
(runs/rtl-repairs.rst) byte for byte: commits 3cd365c to 97f19d1 change
no file that synthesis or the flow reads.

.. code-block:: text

   8f99d9bc2d022fa90726e0f40fd53873  synth/vte.v
   ce81a64b3799f0810bb02f975227a431  pnr/final.def
   46e33356326738acb7ff10eec9405a33  pnr/final.v
   8b498709f87c93351eaf72efdf3e4330  pnr/final.spef
   39c14724d6ad239aaed6b41b571a87b1  pnr/scan_chains.txt
   4c0f9da05f7715865d4e1355627344c0  pnr/layout.png

The GDS equals the record run's but for the dates in its headers
(scripts/gds_compare.py: ``GDS EQUAL but for dates: 22563775 records,
301 header dates differ``). The sign-off's timing facts
(timing/MODE/CORNER/sta.tsv, three corners in each mode) differ from the
record run's only in the clone's path in the lines that name the
constraint files.

From the run's log, with the figures of the record run: make
bench-internal ``INTERNAL CHECKS PASS: 12 runs``; read-back 1.3 ps (SS)
and 0.3 ps (FF), at most 3.0; make reset-x on the RTL and the netlist;
make scan-shift; make shift-exceptions (``5 patterns, 334 pins proved``);
make flow-check (func setup +9.9 ps at SS, hold +10.8 ps at FF, shift
hold +12.1 ps at SS and +3.7 ps at FF, router DRC 0); make clock-report
(core_clk skew 43.0 ps at SS and 35.0 ps at FF, 0 of 19,999 sinks outside
320 to 380 ps at SS, mean 346.7 ps; fab_clk 259.1 and 16.1 ps at SS;
99.5% of core_clk flops behind regional gates; SLVT 28.4%); make equiv
EQUIVALENT. scripts/check_floorplan.py with make check-floorplan's
arguments, run on this build during the timing audit: 8 passed, 0 failed,
utilization 63.0%.

The sign-off's lines before the stop, in the order the log printed them;
the four checks of the timing audit (sdc, clocks, constrained,
exceptions), levels, goals, faults and record had not printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  crossings    9 of 9 items passed, 398 s
   PASS  macros       7 of 7 items passed, 704 s
   PASS  bench        18 of 18 items passed, 789 s
   PASS  lvs          7 of 7 items passed, 885 s
   PASS  coverage     3 of 3 items passed, 1345 s
   PASS  parasitics   3 of 3 items passed, 1438 s
   PASS  electrical   13 of 13 items passed, 1438 s
   PASS  slack        36 of 36 items passed, 1443 s
   PASS  corners      11 of 11 items passed, 1444 s
   PASS  routing      6 of 6 items passed, 2203 s
   PASS  power        5 of 5 items passed, 2379 s
   PASS  equiv        6 of 6 items passed, 2416 s
   PASS  rtl          6 of 6 items passed, 2798 s
   PASS  gatesim      24 of 24 items passed, 3034 s
   PASS  ir           2 of 2 items passed, 3173 s
   PASS  drc          3 of 3 items passed, 4736 s
   PASS  mutants      2 of 2 items passed, 4767 s

The timing audit traces each port alone, twice in each mode, in one
OpenROAD process a mode at one thread. Both processes started at 05:52.
Mode func ended at 09:42 (3 hours 50 minutes, against 3 hours 13 minutes
in the record run). Mode shift ended its first pass at about 08:40 (2
hours 48 minutes, against about 2 hours 33 minutes) and had traced
1,438 of 2,455 ports of its second pass at the stop, at 10 to 16
ports a minute, against 13 to 41 in the record run (samples of
timing/MODE/SS/audit.tsv every ten minutes). At that pace the run would
have ended at about 11:40, some 6 hours 30 minutes after it started,
beyond the time available. No check had failed.

ECO 2, commit 9004f4e: SIGNOFF FAIL, release 1.2 not made
---------------------------------------------------------

Run: ``make signoff-eco2 SIGNOFF_ARGS=--release`` in a fresh clone of
commit 9004f4e beside the locked limits, build folder of its own, on a
host with 15 cores and 47 GB (sign-off at -j 6), started at 02:25 with
nothing else heavy beside it. The make rebuilt the release layout from
synthesis to its ECO steps, ECO 1's layout (patched RTL and bench,
synthesis, the ECO step, GDS) and ECO 2's (its extraction, two rounds and
report, GDS), so that ``signoff run signoff/vte_eco2.toml -D build=build
-j 6 --release`` began at 02:44, 18 minutes in. The project's checks ran
beside it from 02:44 to 03:01, all passing but the flow check's shift
hold at FF, which passed as OPEN through its row in signoff/pending
(below). The run ended at 06:05, 3 hours 39 minutes after it began
(``signoff run`` 3 hours 21 minutes), in SIGNOFF FAIL on the record check
alone.

Layouts against the earlier builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout that the run rebuilt equals release 1.0's byte for
byte, and ECO 1's layout equals release 1.1's (md5 against the tables of
Release 1.1 below):

.. code-block:: text

   a4f060a663a6bf563fd8ff1404fb89d6  synth/vte.v
   4a299f67f5e69f77e9ab6a7cfe494ca6  pnr/final.def
   982bf0a7c3dd4037971fe1e4d95d5c4f  pnr/final.v
   5e13831aa3ef9e65895ade57a4729b7d  pnr/final.spef
   39c4bb0132de7e7b3326c3defc83ad1e  pnr/scan_chains.txt
   2baeb814f8eaadfbfb1ef5b104f0fa85  eco1/pnr/final.def
   56581a3c10a462c0c21f7030c45d0558  eco1/pnr/final.v
   fa36a768695e2846c06123ad1bec6fbb  eco1/pnr/final.spef
   70feb39168cf0e62a9813ba53a06f602  eco1/synth/vte.v

ECO 1's GDS equals release 1.1's but for the dates in its headers
(scripts/gds_compare.py: 22,315,641 records, 296 header dates differ).

ECO 2's layout equals the build that ECO 2's record run read (commit
90ae3cd's build, runs/eco-timing.rst): the routed DEF, netlist, scan chains and the
first round's DEF byte for byte, the three SPEF files (the start, the
first round's and the final one) but for their date line, and the GDS but
for header dates (22,739,876 records, 302 header dates differ).
scripts/gds_compare.py was seen to fail on bad inputs: on ECO 1's GDS
against ECO 2's (``GDS DIFFER: record 62740 (type 0x06)``) and on a copy
of ECO 2's GDS cut at 1 MB (``bad record length 6 at byte 999996``). The clock
report, both flow check reports, the shift-exception proof, the list of
layout changes, the picture, the hand-off LEF, Liberty models, netlist,
SDC and scan chains are equal byte for byte, and the read-back reports
differ only in the path of the folder they read.

.. code-block:: text

   97b3220ff18bc8cb9403a1093216c26a  eco2/pnr/final.def
   1f6e7b76afae1823a6f56baf190b7790  eco2/pnr/final.v
   39c4bb0132de7e7b3326c3defc83ad1e  eco2/pnr/scan_chains.txt
   4768ca9cfa965976c80d2d9c84802362  eco2/pnr/7_eco2_first.def
   70feb39168cf0e62a9813ba53a06f602  eco2/synth/vte.v
   06f14d5f8c4dbdf4ed3347a8d9f67b93  eco2/pnr/layout.png

make layout-changes, from the run's log:

.. code-block:: text

   components: 276932 before, 280852 after
   removed: 10324, of which fill and decap 10324, logic 0
   added: 14244, of which fill and decap 9943, logic 4301
   moved or changed: 15815, of which fill and decap 6272, logic 9543
   nets: 139688 before, 143989 after
   nets removed: 0
   nets added: 4301
   nets rerouted: 18995

Verdict
~~~~~~~

::

    SIGNOFF FAIL vte_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  frozen       5 of 5 items passed, 498 s
   PASS  bench        18 of 18 items passed, 591 s
   PASS  macros       7 of 7 items passed, 591 s
   PASS  parasitics   3 of 3 items passed, 620 s
   PASS  electrical   13 of 13 items passed, 622 s
   PASS  slack        36 of 36 items passed, 633 s
   PASS  corners      11 of 11 items passed, 638 s
   PASS  crossings    9 of 9 items passed, 676 s
   PASS  lvs          7 of 7 items passed, 724 s
   PASS  power        5 of 5 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 2165 s
   PASS  routing      6 of 6 items passed, 2404 s
   PASS  rtl          6 of 6 items passed, 2476 s
   PASS  equiv        6 of 6 items passed, 2479 s
   PASS  gatesim      24 of 24 items passed, 2490 s
   PASS  mutants      2 of 2 items passed, 3482 s
   PASS  drc          3 of 3 items passed, 3487 s
   PASS  exceptions   3 of 3 items passed, 12051 s
   PASS  constrained  19 of 19 items passed, 12051 s
   PASS  clocks       16 of 16 items passed, 12052 s
   PASS  sdc          23 of 23 items passed, 12053 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 14 items passed, 0 s

The failed item, from report.json:

.. code-block:: text

   record listed  4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

ECO 2's record run (runs/eco-timing.rst, Record run) ran every check but
the timing audit, so its --record wrote vte_eco2's row without the four
figures that only the audit measures, and the release bars ask for every
listed figure to be recorded. The twelve figures that were recorded all
lie within their bounds of this run's (setup 0.022172 ns, hold 0.005908 ns,
power 121.42 mW, recorded as the same). The fault is the project's
record, not the layout, and this run cannot make release 1.2.

The four figures were then recorded by a run of the audit alone on this
run's build, from the project's main checkout at commit e85d5c8:
``signoff run signoff/vte_eco2.toml -D build=BUILD -j 6 --only
sdc,clocks,constrained,exceptions --record``, from 06:05 to 08:55 with
nothing else running. It passed sdc (23 items), clocks (16), constrained
(19) and exceptions (3) and wrote the same figures as this run:

.. code-block:: text

   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=87638 exceptions=27 excepted_endpoints=1068 max_delays_ns=6.68
   SIGNOFF PARTIAL vte_eco2 (not signed off): 4 passed; not applicable: record; not run: lock, design, ...

runs/signoff.csv now holds vte_eco2's 16 figures. The release run has to
be repeated before release 1.2 can be made.

Report excerpts
~~~~~~~~~~~~~~~

From the run's report.json:

.. code-block:: text

   verdict  FAIL, release true, not_run []
   slack setup/func/SS   0.022172 ns (at least 0), g_core[0].u_assembler.word_valid_q$_SDFF_PP0_/QN to u_clock_ctrl.enable_q[4]$_SDFF_PP1_/D
   slack hold/func/SS    0.025946 ns (at least 0), u_drain.memory[725]$_DFFE_PP_/QN to u_drain.memory[1220]$_DFFE_PP_/SI
   slack hold/func/FF    0.006322 ns (at least 0), u_drain.memory[725]$_DFFE_PP_/QN to u_drain.memory[1220]$_DFFE_PP_/SI
   slack setup/shift/SS  0.56819 ns (at least 0), core_rst_n to u_clock_ctrl.u_core_rst_sync.meta$_DFF_P_/D
   slack hold/shift/FF   0.005908 ns (at least 0), cpu3_trace_pred[18] to g_core[3].u_slice.u_trace_skid.entry[0][90]$_DFFE_PP_/D
   slack output_hold/shift/FF  0.040958 ns (at least 0), u_drain.drain_data[103]$_DFFE_PP_/QN to drain_data[103]
   slack pulse_width/func/SS  0.26091 ns (at least 0), u_packer.sram_wd[845]$_DFF_N_/CLK
   ir drop/VDD  0.51129 % (at most 3), 3.58 mV at clk_core_root (173.934, 179.55)
   ir drop/VSS  0.47529 % (at most 3), 3.33 mV at clk_core_west (89.316, 122.58)
   size cells   1.0744e+05 cells (at most 2.4e+05), buffers and ties aside; 160000 planned
   power total  121.4 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (at least 90), 633 of 633 covered
   coverage branches 98.529 % (at least 90), 268 of 272 covered
   mutants all  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   frozen ports, pins, pin_order, outline, logic: 0 changes each
   goals setup_slack_func_SS_ns 0.022172 (at least 0.02), setup_slack_shift_SS_ns 0.56819 (at least 0.02)
   goals hold_slack_func_SS_ns 0.025946, hold_slack_func_FF_ns 0.006322, hold_slack_shift_SS_ns 0.025946, hold_slack_shift_FF_ns 0.005908 (each at least 0.005)
   goals die_area_um2  64121 (at most 64200)
   figures: cells_added=4301 cells_removed=0 cells_resized=9065 cells_moved=2204 nets_rerouted=23166
   figures: timed_endpoints=87638 exceptions=27 excepted_endpoints=1068 max_delays_ns=6.68
   figures: synth_cells=107653 utilisation_pct=65.67 wire_length_um=1300056.824 power_mw=121.420

The notes that the run printed are those of release 1.1's run: the false
paths inside one clock at the shift constraints (line 79) need the
project's proof or assertion, which make shift-exceptions gives on the
routed netlist and no bench assertion checks; the DRC deck ran on 137 of
the die's 684 windows; power and IR are estimates for the SRAMs, and
paths through them rest on their typical-only view; the reset inputs are
timed by set_max_delay alone; and one mutant survives, the same
accumulator bit (g_core[3].u_assembler.acc_q[357]).

The timing audit ran on ECO 2's layout for the first time. Its two
processes started at 02:54 and 02:55 (their command files); mode func's
progress file was last written at 05:12 and mode shift's at 06:04, so the
audit took 3 hours 10 minutes (3 hours 27 minutes in release 1.1's run).
sdc (23 items), clocks (16), constrained (19) and exceptions (3) passed.

Project checks
~~~~~~~~~~~~~~

From the run's log, make project-checks on ECO 2's layout:

.. code-block:: text

   INTERNAL CHECKS PASS: 12 runs
   PASS reset_fab_ring: drain 301 acknowledges (1 on an earlier clear), 19020 reads; four assemblers bound
   PASS model against the router's flat reading: largest gap 1.3 ps (ring_out setup), at most 3.0
   PASS model against the router's flat reading: largest gap 0.3 ps (drain_out setup), at most 3.0
   PASS core_clk skew 41.6 ps at ss (at most 60)
   PASS core_clk mean insertion 352.5 ps at ss (350, within 10)
   PASS core_clk sinks outside 320 to 380 ps at ss: 0 of 20238
   PASS core_clk flops behind regional gates 99.5% (20098 of 20206, at least 85%)
   PASS fab_clk insertion 266.3 ps at ss (at most 380)
   PASS fab_clk skew 37.4 ps at ss (at most 60)
   PASS core_clk skew 42.0 ps at ff (at most 60)
   PASS pulse width at 20098 clock pins behind the regional gates at ss: worst slack 260.9 ps at u_packer.sram_wd[845]$_DFF_N_/CLK (low)
   PASS SLVT share 24.7% (34257 of 138728 cells, at most 32%)
   PASS reset-x rtl_rtl (0 s)
   PASS reset-x netlist_vte (0 s)
   SCAN-INFO PASS: 16 chains, 20552 flops, 44 lockup latches
   SCAN PASS
   PASS shift exceptions: 5 patterns, 334 pins proved
   PASS setup_wns_ps_ss 13.5
   PASS hold_wns_ps_ff 6.3
   PASS shift_hold_wns_ps_ss 17
   OPEN shift_hold_wns_ps_ff -4.6 (listed as flow_shift_hold_slack)
   EQUIV PASS

make equiv ran on ECO 2's routed netlist for the first time and proved it
equal to the patched RTL. Against release 1.1's hand-off SDC from its
release run, the budgets that ECO 2's views write differ by up to 5.3 ps
on the core ports, 4.3 ps on the drain ports and 0.1 ps on the ring ports
(func, SS), and 8.0 ps on the scan ports (shift, SS): the register nearest
the mean arrival, which they count from, is a later one on ECO 2's layout
(doc/integration.rst).


Release 1.1, commit 3d0deaf
---------------------------

Run: ``make signoff-eco1 SIGNOFF_ARGS=--release`` in a fresh clone of
commit 3d0deaf beside the locked limits, build folder of its own, on a
host with 15 cores and 47 GB (sign-off at -j 6), started at 13:51 with
nothing else heavy beside it. The make rebuilt the release layout from
synthesis to its ECO steps (6 minutes), patched a copy of the RTL and
bench with eco/rtl.patch and eco/tb.patch, synthesized the patched RTL,
ran the ECO step (flow/eco_sync.tcl) on the release layout's routed
database and wrote the GDS, so that ``signoff run signoff/vte_eco1.toml
-D build=build -j 6 --release`` began at 13:58. The project's checks ran
beside it from 13:58 to 14:09, all passing. The run ended at 17:38,
3 hours 47 minutes (``signoff run`` 3 hours 40 minutes) after it began.

Layout against release 1.0 and the ECO's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout that the run rebuilt equals release 1.0's byte for
byte (md5 of each file against the table in runs/verification-checks.rst,
Record of the released figures):

.. code-block:: text

   a4f060a663a6bf563fd8ff1404fb89d6  synth/vte.v
   4a299f67f5e69f77e9ab6a7cfe494ca6  pnr/final.def
   982bf0a7c3dd4037971fe1e4d95d5c4f  pnr/final.v
   5e13831aa3ef9e65895ade57a4729b7d  pnr/final.spef
   39c4bb0132de7e7b3326c3defc83ad1e  pnr/scan_chains.txt

The ECO's layout equals the build of ECO 1 recorded in runs/eco-sync.rst
byte for byte: the patched RTL's netlist (eco1/synth/vte.v), the routed
DEF, netlist and SPEF, the scan chains, the clock report, both flow check
reports, the shift-exception proof, the picture and the list of layout
changes. Release 1.0's views were not built in this run; the release 1.1
views, in build/eco1/handoff, differ from release 1.0's where the ECO's
cells are.

.. code-block:: text

   2baeb814f8eaadfbfb1ef5b104f0fa85  eco1/pnr/final.def
   56581a3c10a462c0c21f7030c45d0558  eco1/pnr/final.v
   fa36a768695e2846c06123ad1bec6fbb  eco1/pnr/final.spef
   70feb39168cf0e62a9813ba53a06f602  eco1/synth/vte.v

make layout-changes, from the run's log:

.. code-block:: text

   components: 276927 before, 276932 after
   removed: 25, of which fill and decap 20, logic 5
   added: 30, of which fill and decap 22, logic 8
   moved or changed: 9, of which fill and decap 9, logic 0
   nets: 139685 before, 139688 after
   nets removed: 5
   nets added: 8
   nets rerouted: 24

Verdict
~~~~~~~

::

    SIGNOFF PASS vte_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  frozen       7 of 7 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  crossings    9 of 9 items passed, 533 s
   PASS  macros       7 of 7 items passed, 575 s
   PASS  parasitics   3 of 3 items passed, 739 s
   PASS  electrical   13 of 13 items passed, 739 s
   PASS  slack        36 of 36 items passed, 743 s
   PASS  bench        18 of 18 items passed, 744 s
   PASS  corners      11 of 11 items passed, 744 s
   PASS  coverage     3 of 3 items passed, 756 s
   PASS  power        5 of 5 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  routing      6 of 6 items passed, 1610 s
   PASS  gatesim      24 of 24 items passed, 1615 s
   PASS  equiv        6 of 6 items passed, 2001 s
   PASS  rtl          6 of 6 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2611 s
   PASS  exceptions   3 of 3 items passed, 13166 s
   PASS  clocks       16 of 16 items passed, 13167 s
   PASS  constrained  19 of 19 items passed, 13168 s
   PASS  sdc          23 of 23 items passed, 13171 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

Report excerpts
~~~~~~~~~~~~~~~

From the run's report.json:

.. code-block:: text

   verdict  PASS, release true, not_run []
   slack setup/func/SS   0.00506 ns (at least 0), u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46] to u_drain.memory[814]$_DFFE_PP_/D
   slack hold/func/FF    0.005691 ns (at least 0), g_core[2].u_assembler.stall_q$_SDFF_PP0_/QN to g_core[2].u_slice.g_lane[1].u_lane.groups_m1_q[0]$_DFFE_PP_/D
   slack hold/shift/FF   0.002023 ns (at least 0), cpu2_addr_data[164] to g_core[2].u_slice.u_addr_skid.entry[1][164]$_DFFE_PP_/D
   slack pulse_width/func/SS  0.26092 ns (at least 0), u_packer.sram_wd[845]$_DFF_N_/CLK
   ir drop/VDD  0.50914 % (at most 3), 3.56 mV at clk_core_root (173.934, 179.55)
   ir drop/VSS  0.47371 % (at most 3), 3.32 mV at clk_core_west (89.316, 122.58)
   size cells   1.0744e+05 cells (at most 2.4e+05), buffers and ties aside; 160000 planned
   power total  120.6 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (at least 90), 633 of 633 covered
   coverage branches 98.529 % (at least 90), 268 of 272 covered
   mutants all  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals cells_added  8 (at most 8)
   goals cells_moved  0 (at most 0)
   goals die_area_um2  64121 (at most 64200)
   record setup_slack_ns  0.00506, recorded as 0.00506 (within 0.0136)
   record hold_slack_ns   0.002023, recorded as 0.002023 (within 0.0136)
   record power_mw        120.62, recorded as 120.62 (within 2.41)
   figures: cells_added=8 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=37
   figures: synth_cells=107653 utilisation_pct=64.97 wire_length_um=1289192.796 power_mw=120.624

Notes that the run printed include: the false paths inside one clock at
the shift constraints (line 79) need the project's proof or assertion,
which make shift-exceptions gives on the routed netlist and no bench
assertion checks; the DRC deck ran on 137 of the die's 684 windows; power
and IR are estimates for the SRAMs, and paths through them rest on their
typical-only view; the reset inputs are timed by set_max_delay alone; the
frozen check's placement item allowed the five cells that the [frozen]
table names; and one mutant survives, the same accumulator bit as in
release 1.0's run (g_core[3].u_assembler.acc_q[357]). The record check
compared 16 figures with vte_eco1's row of runs/signoff.csv, written by
the ECO's record run (runs/eco-sync.rst); none moved.

The timing audit's two processes started at 14:10 (the times of their
command files). By the last writes of their progress files
(timing/MODE/SS/audit.tsv), mode func ended at 16:42 and mode shift at
17:37, so the audit took 3 hours 27 minutes, against 3 hours 15 minutes
in the ECO's record run and 5 hours 36 minutes in release 1.0's run.

Project checks
~~~~~~~~~~~~~~

From the run's log, make project-checks on the ECO's layout:

.. code-block:: text

   INTERNAL CHECKS PASS: 12 runs
   PASS reset_fab_ring: drain 301 acknowledges (1 on an earlier clear), 19020 reads; four assemblers bound
   PASS model against the router's flat reading: largest gap 1.2 ps (ring_out setup), at most 3.0
   PASS model against the router's flat reading: largest gap 0.3 ps (drain_out setup), at most 3.0
   PASS core_clk skew 44.6 ps at ss (at most 60)
   PASS core_clk mean insertion 347.9 ps at ss (350, within 10)
   PASS core_clk sinks outside 320 to 380 ps at ss: 0 of 20238
   PASS core_clk flops behind regional gates 99.5% (20098 of 20206, at least 85%)
   PASS fab_clk insertion 256.9 ps at ss (at most 380)
   PASS fab_clk skew 31.0 ps at ss (at most 60)
   PASS pulse width at 20098 clock pins behind the regional gates at ss: worst slack 261.3 ps at u_packer.sram_wd[845]$_DFF_N_/CLK (low)
   RESET-X PASS (RTL and the ECO's synthesized netlist)
   SCAN-INFO PASS: 16 chains, 20552 flops, 44 lockup latches
   SCAN PASS
   PASS shift exceptions: 5 patterns, 334 pins proved
   PASS setup_wns_ps_ss 10.1
   PASS hold_wns_ps_ff 8.6
   PASS shift_hold_wns_ps_ff 3.1
   EQUIV PASS

The bound checks ran on the patched RTL. Its reset_fab_ring run saw one
acknowledge on an earlier clear (two on the released RTL, whose traffic
differs); the other runs none.

Bench figures of the sign-off's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From bench/run.test=*.log in the sign-off's folder:

.. code-block:: text

   FIGURE records_per_cycle 4.000
   FIGURE addresses_per_lane_cycle 1.000
   FIGURE record_latency_cycles 10
   sync distances in core words (buffer): 936 intervals, min 5, max 13, 0 above 16, histogram 5:1 8:1 9:3 10:2 11:4 12:70 13:855
   sync distances in core words (drain): 157 intervals, min 5, max 13, 0 above 16, histogram 5:1 8:1 9:1 10:1 12:11 13:142
   sweep: core reset at core_clk edges 1 to 43 after CONTROL writes of stop and of wrap, buffer overrun after the release, 43 cases

The wrap sweep has 43 cases in this run, 42 in the sign-off bench of the
released RTL: each window is measured in the run.

Hand-off views
~~~~~~~~~~~~~~

The views in build/eco1/handoff equal those of the ECO's earlier build
byte for byte, GDS aside (dates in its headers). Against release 1.0's
views, the LEF (94db75bf85f9992e07b17ac57eebfeb8) and the scan chain order
are the same; the netlist, SPEF and Liberty views differ where the ECO's
cells are; and the hand-off SDC resolves the port budgets against another
reference register, the register nearest the mean core_clk arrival on the
ECO's layout:

.. code-block:: text

   release 1.0, func_ss.sdc: # Budgets count from the mean core_clk arrival, taken at g_core[0].u_assembler.acc_q[511]$_SDFF_PP0_/CLK: 309.382 ps early and 368.149 ps late at SS.
   release 1.1, func_ss.sdc: # Budgets count from the mean core_clk arrival, taken at g_core[1].u_slice.u_mask_coder.s1_group_count[31]$_DFFE_PP_/CLK: 310.647 ps early and 366.892 ps late at SS.

The written budgets move by up to 1.3 ps at SS and under 0.1 ps at TT and
FF. make handoff-sdc passed in every mode and corner, for example
``PASS func_ss: 2463 ports, 0 mismatches, others within 0.098 ps``.

Release 1.0, commit 64dfc67
---------------------------

Run: started at 19:05 on a host with 15 cores and 47 GB (sign-off at
-j 6). Nothing else ran beside it but the comparison below, from 22:00
to 23:27. From this commit on,
``make signoff`` starts ``signoff run`` as soon as the synthesized
netlist, the routed DEF and the GDS exist, and runs the project's checks
beside it. The flow from synthesis to GDS took 13 minutes, so
``signoff run`` began at 19:19, and the project's checks ended at 19:47,
all passing with the same lines as in the run of commit e1269a3. The
routed DEF, the final netlist, the LEF, the Liberty views, the SPEF, the
hand-off SDC, the scan chain order, the clock report, the read-back
tables and the picture equal those of that run byte for byte, and the
GDS differs only in the dates of its headers. The run
ended at 01:28, 6 hours 22 minutes (``signoff run`` 6 hours 9 minutes) after it began.

Verdict
~~~~~~~

::

    SIGNOFF PASS vte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  crossings    9 of 9 items passed, 308 s
   PASS  bench        18 of 18 items passed, 348 s
   PASS  macros       7 of 7 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 844 s
   PASS  electrical   13 of 13 items passed, 1974 s
   PASS  parasitics   3 of 3 items passed, 1982 s
   PASS  slack        36 of 36 items passed, 1988 s
   PASS  corners      11 of 11 items passed, 1988 s
   PASS  power        5 of 5 items passed, 2161 s
   PASS  gatesim      24 of 24 items passed, 2544 s
   PASS  equiv        6 of 6 items passed, 2589 s
   PASS  ir           2 of 2 items passed, 2592 s
   PASS  routing      6 of 6 items passed, 2778 s
   PASS  rtl          6 of 6 items passed, 2789 s
   PASS  drc          3 of 3 items passed, 4399 s
   PASS  mutants      2 of 2 items passed, 4436 s
   PASS  exceptions   3 of 3 items passed, 22122 s
   PASS  clocks       16 of 16 items passed, 22122 s
   PASS  constrained  19 of 19 items passed, 22122 s
   PASS  sdc          23 of 23 items passed, 22127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

Report excerpts
~~~~~~~~~~~~~~~

From the run's report.json and the files its checks left
(timing/MODE/CORNER/sta.tsv, ir/NET.log):

.. code-block:: text

   verdict  SIGNOFF PASS vte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack setup/func/SS   0.00506 ns (at least 0), u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46] to u_drain.memory[814]$_DFFE_PP_/D
   slack hold/func/FF    0.005691 ns (at least 0), g_core[2].u_assembler.stall_q$_SDFF_PP0_/QN to g_core[2].u_slice.g_lane[1].u_lane.groups_m1_q[0]$_DFFE_PP_/D
   slack hold/shift/FF   0.001531 ns (at least 0), cpu2_addr_data[164] to g_core[2].u_slice.u_addr_skid.entry[1][164]$_DFFE_PP_/D
   slack pulse_width/func/SS  0.26092 ns (at least 0), u_packer.sram_wd[845]$_DFF_N_/CLK
   ir drop/VDD  0.50857 % (at most 3), 3.56 mV at clk_core_root (173.934, 179.55)
   ir drop/VSS  0.47186 % (at most 3), 3.3 mV at clk_core_west (89.316, 122.58)
   size cells   1.0716e+05 cells (at most 2.4e+05), buffers and ties aside; 160000 planned
   goals die_area_um2  64121 (at most 64200)
   record setup_slack_ns  0.00506, recorded as 0.015014 (within 0.0136)
   record hold_slack_ns   0.001531, recorded as 0.003112 (within 0.0136)
   record power_mw        120.05, recorded as 120.57 (within 2.41)
   figures: power_mw=120.05 utilisation_pct=64.97 synth_cells=107413 wire_length_um=1.289e+06

Notes that the run printed include: the exceptions check asks for the
project's proof or assertion of the false paths inside one clock at the
shift constraints (line 79), which make shift-exceptions proves on the
routed netlist and no bench assertion checks; the DRC deck ran on 137 of
the die's 684 windows; power and IR are estimates for the SRAMs, and
paths through them rest on their typical-only view; the reset inputs are
timed by set_max_delay alone; and one mutant survives, the same
accumulator bit as before (g_core[3].u_assembler.acc_q[357]). The record
check compared 16 figures with runs/signoff.csv, the record of commit
4e702da; the largest move is the setup slack, 10.0 ps lower, within the
13.6 ps that the check allows.

Timing audit
~~~~~~~~~~~~

The audit's two processes started at 19:51, when the per-corner timing
sessions had ended, and wrote their first traces at about 19:58. The
ports with rows were counted in each progress file
(timing/MODE/SS/audit.tsv) as the run went.

.. list-table:: Ports traced by the audit (first pass, second pass)
   :header-rows: 1

   * - time
     - func
     - shift
   * - 20:24
     - 320, 0
     - 166, 0
   * - 20:52
     - 965, 0
     - 552, 0
   * - 21:07
     - 1,319, 0
     - 777, 0
   * - 21:38
     - 1,930, 0
     - 1,165, 0
   * - 22:21
     - 2,452, 354
     - 1,776, 0
   * - 22:46
     - 2,452, 877
     - 2,436, 0
   * - 23:06
     - 2,452, 1,270
     - 2,452, 163
   * - 23:26
     - 2,452, 1,664
     - 2,452, 456
   * - 23:52
     - 2,452, 2,405
     - 2,452, 816
   * - 00:33
     - ended at 23:56
     - 2,452, 1,372
   * - 01:13
     - ended at 23:56
     - 2,452, 2,027

Mode func ended its audit at 23:56, after 4 hours 5 minutes. Mode shift
traced 12.9 to 15 ports a minute in its first pass while nothing else
ran, and 13.7 to 16.4 in its second, and ended at about 01:27, 5 hours 36
minutes after the audit began. Both modes traced about a quarter slower
than in the run of commit f564841 on the same kind of host.

Audit rate of the two layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see whether the layout's changes since commit 4e702da slow the audit,
commit 4e702da was rebuilt in a clone of its own (``make gds``, 20
minutes) and ``signoff run --only sdc`` ran on it, beside the release
run, from 22:00. Its audit started at 22:14 and was stopped at 23:27,
after two samples, so as not to slow the release run further; it gave
no verdict. Over the same ports of the first pass, on the same host, the
layout of commit 4e702da is traced about 1.4 times as fast:

.. list-table:: Ports traced a minute, first pass
   :header-rows: 1

   * - layout
     - func
     - shift
   * - 4e702da, 23:06 to 23:26 (ports 1,324 to 1,936 and 699 to 1,054)
     - 29.9
     - 17.3
   * - release, 21:07 to 21:38 (ports 1,319 to 1,930 and 777 to 1,165)
     - 20.4
     - 12.9

The two samples were taken 2 hours apart, so part of the gap may be the
host. The routed layout has 2.2% more components (276,927 against
270,904) and 0.7% more nets; which change makes each port's trace slower
was not traced. The release run's rates between 22:00 and 23:27 were
taken with this comparison beside it.

Second run, commit f564841
--------------------------

Run: started at 13:28 on the same host (15 cores, sign-off at -j 6), with
nothing else running beside it. The flow from synthesis to GDS took 21
minutes and the project's checks another 18, and ``signoff run`` began at
14:07. The routed DEF, the final netlist, the LEF, the Liberty views, the
SPEF and the hand-off SDC equal those of the first run byte for byte (md5),
the GDS differs only in the dates of its library and structure headers,
and every project check printed the same lines (flow-check, clock-report,
reset-x, scan-shift, shift-exceptions, readback), so the figures of the
first run below hold for this one. The run was stopped at 18:18, 4 hours 50
minutes after it began, when the time available for it ran out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  crossings    9 of 9 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 809 s
   PASS  bench        18 of 18 items passed, 1266 s
   PASS  macros       7 of 7 items passed, 1384 s
   PASS  power        5 of 5 items passed, 1479 s
   PASS  electrical   13 of 13 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1578 s
   PASS  slack        36 of 36 items passed, 1584 s
   PASS  corners      11 of 11 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  equiv        6 of 6 items passed, 2762 s
   PASS  routing      6 of 6 items passed, 2860 s
   PASS  gatesim      24 of 24 items passed, 2881 s
   PASS  rtl          6 of 6 items passed, 2931 s
   PASS  mutants      2 of 2 items passed, 4475 s
   PASS  drc          3 of 3 items passed, 4481 s

Not reached: sdc, clocks, constrained and exceptions (the timing audit),
then levels, goals, faults and record.

Verbatim lines from the files that this run's finished checks left
(timing/MODE/CORNER/sta.tsv, ir/NET.log, timing/func/SS/audit.log):

.. code-block:: text

   timing/func/SS/sta.tsv: worst max 0.005060
   timing/func/FF/sta.tsv: worst min 0.005691
   timing/shift/SS/sta.tsv: worst max 0.568191
   timing/shift/FF/sta.tsv: worst min 0.001531
   ir/VDD.log: Worstcase IR drop: 3.56e-03 V
   ir/VDD.log: Percentage drop  : 0.51 %
   ir/VSS.log: Worstcase IR drop: 3.30e-03 V
   ir/VSS.log: Percentage drop  : 0.47 %
   timing/func/SS/audit.log: SCRIPT FINISHED

The audit waits for the per-corner timing sessions, so its two processes
started at 14:33. After reading the constraints, mode func wrote its first
trace at about 14:44 and mode shift at about 14:53. The ports with rows
in each progress file (timing/MODE/SS/audit.tsv) were counted as the run went.
The second pass also traces the three reset inputs, which have no rows in
the first, so it ends at 2,455.

.. list-table:: Ports traced by the audit (first pass, second pass)
   :header-rows: 1

   * - time
     - func
     - shift
   * - 15:09
     - 512, 0
     - 133, 0
   * - 15:38
     - 1,287, 0
     - 616, 0
   * - 15:59
     - 1,803, 0
     - 970, 0
   * - 16:45
     - 2,452, 584
     - 1,776, 0
   * - 17:16
     - 2,452, 1,303
     - 2,452, 0
   * - 17:33
     - 2,452, 1,598
     - 2,452, 163
   * - 18:02
     - 2,452, 2,405
     - 2,452, 556
   * - 18:17
     - ended at 18:08
     - 2,452, 751

Mode func ended its audit in 3 hours 35 minutes. Mode shift took 2 hours
23 minutes over its first pass (17 ports a minute) and traced 12 ports a
minute in its second, where the exceptions are applied. At that rate its
remaining 1,704 ports would have taken until about 20:35, so the audit
alone needs close to six hours here, and the whole release run about 7
hours 10 minutes. The same sign-off of commit 4e702da took 159 minutes
on the host it ran on (runs/signoff-final.rst), and the checks that ran in
both took about twice as long here:

.. list-table:: Check times in three whole runs (seconds from the start of ``signoff run``)
   :header-rows: 1

   * - check
     - 4e702da (other host)
     - e1269a3 (this host, loaded)
     - f564841 (this host, quiet)
   * - bench
     - 459
     - 1,194
     - 1,266
   * - ir
     - 1,451
     - 2,807
     - 1,986
   * - gatesim
     - 1,539
     - 2,845
     - 2,881
   * - equiv
     - 1,964
     - 2,921
     - 2,762
   * - drc
     - 2,224
     - 5,157
     - 4,481
   * - mutants
     - 2,327
     - 5,201
     - 4,475
   * - timing audit (both modes)
     - 8,463
     - not ended
     - not ended

The constraints differ from 4e702da's by one comment and the port count
is the same. The layouts differ (insertion balanced without derates, M8
supply pins, hold pad); what that does to the audit's time was not
measured.

First run, commit e1269a3
-------------------------

Run: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
e1269a3 beside the locked limits, build folder of its own, on 15 cores
with the sign-off at -j 6, started at 06:15. The flow from synthesis to
GDS took 19 minutes, the hand-off views, read-back, picture, clock report,
reset and scan simulations, shift-exception proof, flow checks and
equivalence another 19, and ``signoff run`` began at 06:53. The run was
stopped at 12:25, before the command's timing audit ended, when the time
available for it ran out; it has no verdict and no report.json. A rebuild
of commit 4e702da for runs/sram-read-path.rst ran beside it on the same
host.

Every project check passed: make flow-check (func setup +10.1 ps at SS,
hold +8.6 ps at FF; shift hold +3.1 ps at FF), make clock-report,
make reset-x, make scan-shift, make shift-exceptions, make handoff-sdc,
make readback and make equiv. The routed layout's figures are in
doc/trunk.rst, doc/integration.rst and runs/handoff-readback.rst.

Sign-off checks, as the command printed them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  crossings    9 of 9 items passed, 356 s
   PASS  macros       7 of 7 items passed, 576 s
   PASS  lvs          7 of 7 items passed, 955 s
   PASS  bench        18 of 18 items passed, 1194 s
   PASS  electrical   13 of 13 items passed, 1419 s
   PASS  parasitics   3 of 3 items passed, 1429 s
   PASS  slack        36 of 36 items passed, 1435 s
   PASS  corners      11 of 11 items passed, 1436 s
   PASS  power        5 of 5 items passed, 2194 s
   PASS  ir           2 of 2 items passed, 2807 s
   PASS  gatesim      24 of 24 items passed, 2845 s
   PASS  equiv        6 of 6 items passed, 2921 s
   PASS  rtl          6 of 6 items passed, 2922 s
   PASS  routing      6 of 6 items passed, 3607 s
   PASS  drc          3 of 3 items passed, 5157 s
   PASS  mutants      2 of 2 items passed, 5201 s

Not reached when the run was stopped: sdc, clocks, constrained and
exceptions (the timing audit), then levels, goals, faults and record.

Timing audit
~~~~~~~~~~~~

The audit traces each port alone, twice in each mode, in one process a
mode at SS, both started at 06:54. By the rows of its progress files
(timing/MODE/SS/audit.tsv), mode func wrote its last row at 11:11, with
2,452 ports in each pass; mode shift had 2,452 ports in its first pass and
1,765 in its second at 12:20. The run of commit 4e702da ended the whole
audit in 141 minutes on another host. No verdict of these four
checks is read from the progress files.

Figures from the finished checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command writes its figures into report.json at the end of a run, so
these are read from what the finished checks left:

.. code-block:: text

   timing facts, worst max  func/SS 0.005060 ns (u_drain.memory[814] from an SRAM rd_out[46]); shift/SS 0.568191 ns
   timing facts, worst min  shift/FF 0.001531 ns (cpu2_addr_data[164] to g_core[2].u_slice.u_addr_skid.entry[1][164]); func/FF 0.005691 ns
   ir/VDD.log  Worstcase IR drop: 3.56e-03 V, Percentage drop: 0.51 %
   ir/VSS.log  Worstcase IR drop: 3.30e-03 V, Percentage drop: 0.47 %

Notes that the run printed include: the DRC deck ran on 137 of the die's
684 windows; power and IR are estimates for the SRAMs; paths through the
SRAMs rest on their typical-only view; and one mutant survives, the same
accumulator bit as before (g_core[3].u_assembler.acc_q[357]). Lock passed
in the clone beside the locked limits.

Report excerpts
~~~~~~~~~~~~~~~

Verbatim lines from the files that the finished checks left
(timing/MODE/CORNER/sta.tsv, the worst rows and the first slack rows;
ir/NET.log; the project's clock report).

.. code-block:: text

   timing/func/SS/sta.tsv: worst max 0.005060
   timing/func/SS/sta.tsv: worst min 0.027545
   timing/shift/SS/sta.tsv: worst max 0.568191
   timing/shift/SS/sta.tsv: worst min 0.027546
   timing/func/FF/sta.tsv: worst max 0.114565
   timing/func/FF/sta.tsv: worst min 0.005691
   timing/shift/FF/sta.tsv: worst max 0.628572
   timing/shift/FF/sta.tsv: worst min 0.001531
   timing/func/SS/sta.tsv: slack max setup 0 0.005060 u_drain.memory[814]$_DFFE_PP_/D u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46]
   timing/func/SS/sta.tsv: slack max setup 0 0.005733 u_drain.memory[302]$_DFFE_PP_/D u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46]
   timing/shift/FF/sta.tsv: slack min hold 0 0.001531 g_core[2].u_slice.u_addr_skid.entry[1][164]$_DFFE_PP_/D cpu2_addr_data[164]
   timing/shift/FF/sta.tsv: slack min hold 0 0.001611 g_core[2].u_slice.u_addr_skid.entry[0][272]$_DFFE_PP_/D cpu2_addr_data[272]
   ir/VDD.log: Worstcase IR drop: 3.56e-03 V
   ir/VDD.log: Percentage drop  : 0.51 %
   ir/VSS.log: Worstcase IR drop: 3.30e-03 V
   ir/VSS.log: Percentage drop  : 0.47 %
   clock report: PASS core_clk skew 44.6 ps at ss (at most 60)
   clock report: PASS core_clk mean insertion 347.9 ps at ss (350, within 10)
   clock report: PASS core_clk sinks outside 320 to 380 ps at ss: 0 of 20238
   clock report: PASS fab_clk insertion 256.9 ps at ss (at most 380)
   clock report: PASS fab_clk skew 31.0 ps at ss (at most 60)
   clock report: PASS pulse width at 20098 clock pins behind the regional gates at ss: worst slack 261.3 ps at u_packer.sram_wd[845]$_DFF_N_/CLK (low)
   clock report: PASS SLVT share 20.1% (26969 of 134424 cells, at most 32%)
   clock report: PASS core_clk skew 35.7 ps at ff (at most 60)
   clock report: PASS fab_clk insertion 158.7 ps at ff (at most 380)
   clock report: PASS fab_clk skew 20.3 ps at ff (at most 60)
   clock report: PASS pulse width at 20098 clock pins behind the regional gates at ff: worst slack 294.7 ps at u_packer.sram_wd[845]$_DFF_N_/CLK (low)
   clock report: PASS SLVT share 20.1% (26969 of 134424 cells, at most 32%)

