Release run of commit e1269a3 (stopped, no verdict)
===================================================

Run: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
e1269a3 beside the locked limits, build folder of its own, on 15 cores
with the sign-off at -j 6, started at 06:15. The flow from synthesis to
GDS took 19 minutes, the hand-off views, read-back, picture, clock report,
reset and scan simulations, shift-exception proof, flow checks and
equivalence another 19, and ``signoff run`` began at 06:53. The run was
stopped at 12:25, before the command's timing audit ended, so that the
session's work could land; it has no verdict and no report.json.

Every project check passed: make flow-check (func setup +10.1 ps at SS,
hold +8.6 ps at FF; shift hold +3.1 ps at FF), make clock-report,
make reset-x, make scan-shift, make shift-exceptions, make handoff-sdc,
make readback and make equiv. The routed layout's figures are in
doc/trunk.rst, doc/integration.rst and runs/handoff-readback.rst.

Sign-off checks, as the command printed them
---------------------------------------------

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
------------

The audit traces each port alone, twice in each mode, in one process a
mode at SS, both started at 06:54. By the rows of its progress files
(timing/MODE/SS/audit.tsv), mode func wrote its last row at 11:11, with
2,452 ports in each pass; mode shift had 2,452 ports in its first pass and
1,765 in its second at 12:20. The run of commit 4e702da ended the whole
audit in 141 minutes on another session's host. No verdict of these four
checks is read from the progress files.

Figures from the finished checks
--------------------------------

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
---------------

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

