Release runs
============

Three release runs, ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone beside the locked limits, built the same layout. The third, of
commit 64dfc67, ended in SIGNOFF PASS and makes release 1.0. The first two
were stopped in the sign-off command's timing audit when the time
available for them ran out.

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
sessions had ended, and wrote their first traces at about 19:58. We
counted the ports with rows in each progress file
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
we rebuilt commit 4e702da in a clone of its own (``make gds``, 20
minutes) and ran ``signoff run --only sdc`` on it, beside the release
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
trace at about 14:44 and mode shift at about 14:53. We counted the ports
with rows in each progress file (timing/MODE/SS/audit.tsv) as the run went.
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

