Release runs (stopped, no verdict)
==================================

Two release runs, ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone beside the locked limits, built the same layout and passed every
check that ended. Neither reached a verdict: each was stopped in the
sign-off command's timing audit, which takes close to six hours on this
host, when the time available for the run ran out.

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

