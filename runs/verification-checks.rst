Flush order, wrap after a core reset and the accumulator survivor
================================================================

Release 1.0 left three weaknesses in the verification: a copy of the RTL
that acknowledges the FIFO flush before the write pointer is cleared passed
every bench run, the reset sweeps checked stop mode across a core reset but
not wrap, and one mutant of the sign-off's draw survived on a claim without
a check. New checks closed them on the frozen RTL (commit b74b315,
unchanged), in commits dd8eea8 and 39199b1. None of these checks fails on
the frozen RTL. A later stress phase of the gathers run did fail on it
(sync spacing); that miss and its ECO are in runs/eco-sync.rst.

The runs below were made on a 15-core host, at the head of main after
commit 39199b1 unless the text says otherwise. The four-state runs are
`make bench-internal` and the scripts in tests/cases, the sign-off runs are
`signoff run signoff/vte.toml --only lock,design,bench,coverage,mutants,gatesim -j 4`
and `--only slack --record -j 8`.

Checks added
------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - check
     - what it asserts
     - where it runs
     - bad input
   * - drain flush order
     - At every clk_free edge with core_acknowledge_q high, write_pointer_q
       and write_gray_q are 0 and a gated edge has applied the clear with
       no FIFO write since. No FIFO write happens while write_clear_q or
       the acknowledge is high.
     - make bench-internal, all twelve runs, RTL
     - tests/cases/flush_early_ack.sh
   * - drain stale word
     - Every FIFO read takes a slot written since the last clear, not read
       before, in write order.
     - make bench-internal, all twelve runs, RTL
     - tests/cases/flush_stale_read.sh
   * - assembler fill bound
     - In each word assembler fill_q is at most 524, acc_q holds no 1 at
       or above fill_q, and while word_valid_q is low fill_q is below 240
       and acc_q is 0 above bit 239.
     - make bench-internal, all twelve runs, RTL
     - tests/cases/assembler_bit_set.sh
   * - closing lines of the bound checks
     - Every run shows one drain line and four assembler lines, each with
       work done and no failure.
     - make bench-internal
     - tests/cases/internal_checks_unbound.sh
   * - wrap across a core reset
     - core_rst_n at each core_clk edge of the CONTROL copy of wrap,
       written after stop. After the release the buffer is overrun behind
       the stalled drain: intake never stops, LOST grows by exactly the
       words overwritten, the first loss marker counts them, and STATUS
       bit 2 reads 0 before and 1 after.
     - bench run reset_core (sign-off bench, gate-level runs included)
     - tests/cases/wrap_core_reset_stop.sh
   * - halt across a core reset
     - Halt set and shown, core reset, STATUS reads halted after the
       release, then halt cleared: intake reopens and records of the new
       epoch come out of the drain.
     - bench run reset_core
     - tests/cases/halt_*.sh (see below)

The checks bound inside the drain and the assemblers (tb/vte_internal_
checks.sv) cannot join the sign-off's bench. Its bench check counts a
``bind`` as reaching inside the design and fails on it (seen once on a
probe copy: ``fail bench/inside: 1 places where the bench reaches inside
the design``). They therefore run only in make bench-internal, on the RTL
in the four-state simulator. The sign-off's RTL runs, its gate-level runs
and its mutant runs leave them out, and a netlist, which is flat, has no
module to bind to. The wrap and halt cases are in the sign-off's bench and
run everywhere the bench runs.

Flush order
-----------

The early-acknowledge copy drops ``&& (core_acknowledge_q || cleared_q)``
from the acknowledge, so it rises one clk_free edge after the fab request
is seen, before a gated edge has cleared the pointer. The bench alone
passes that copy in all twelve runs. With the bound checks, reset_core,
reset_fab_ring and reset_sweep fail. The first line:

.. code-block:: text

   reset_core: ERROR: tb/vte_internal_checks.sv:47: drain flush order: acknowledge high
   with write pointer 0110, Gray 0101, no gated clear since the last write

The copy is invisible at the ports because the fab side holds its reads
until the acknowledge has risen and fallen, and write_clear_q stays high
until then, so a gated edge still clears the pointer before any read. The
stale-word check is quiet on it for the same reason, and has its own bad
input, a read pointer cleared by fab_rst only, which fails with
``drain stale word: read 0 takes slot 5, written before the last FIFO
clear``.

A first form of the flush-order check asked for a gated clear within the
same fab request. It failed twice in reset_fab_ring on the frozen RTL
(first at 9993.62 ns). In both cases a fab reset raised the request again
one core_clk cycle after it fell, and the acknowledge rose on cleared_q of
the request before, at the edge where the new clear was applied. Both
pointers were 0, flushing_q stayed high and nothing had been written since
the earlier clear, so the order that the plan asks for (pointer cleared,
then acknowledge, and no word from before the flush read after it) holds.
The check states that order, and every run's closing line counts these
acknowledges: 2 in reset_fab_ring, 0 elsewhere. The README lists the
behaviour among the open items.

Closing lines of the drain check (make bench-internal):

.. list-table::
   :header-rows: 1

   * - run
     - acknowledges (on an earlier clear)
     - reads checked
   * - workload, latency, gathers, wrap, stop, halt, backpressure, ring, mixed
     - 1 (0) each
     - 70 to 4,125
   * - reset_core
     - 440 (0)
     - 14,464
   * - reset_fab_ring
     - 305 (2)
     - 18,896
   * - reset_sweep
     - 21 (0)
     - 3,168

Wrap after a core reset
-----------------------

The sweep prints
``sweep: core reset at core_clk edges 1 to 42 after CONTROL writes of stop
and of wrap, buffer overrun after the release, 42 cases`` in the sign-off's
bench run (43 in the four-state run, since each window is measured in the
run). In the four-state run 129 to 135 words were overwritten in each case,
and LOST and the marker count equalled that figure every time.

The bad input keeps stop on the core side across a core reset while
CONTROL reads wrap. A stop bit that only loses its reset and is held over
the first capture is not enough: the ring side answers every request of the
core side with two copies, and the second clears the bit about 22 cycles
later, before the emptied buffer can fill. The bad copy therefore also
takes a request on the ring side only while no copy is pending or in
flight. The sweep fails on it at edges 1 to 6:

.. code-block:: text

   ERROR at 59441.860 ns: core reset at core_clk edge 1 after CONTROL writes of stop
   and of wrap: intake stopped at 1964 words written, the core side is in stop mode

The previous bench passed the same copy in all twelve runs. Only resets
that land before the wrap copy is captured can see a stale stop bit, 6 of
the 42 edges. The bad copy comes up from power-up in the four-state
simulator, which takes the else arm of the hold on an unknown bit; it was
not run in a two-state simulator.

The halt case's checks each fail on a bad copy of their own, in
tests/cases. The copy sweep ahead of the halt case runs nearly the same
steps (halt, core reset, STATUS), and the bench prints only its first 40
errors, so each fault acts only after a reset that found halt set or
reached, and each script judges only its own check's line:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - script
     - fault in the copy
     - failing line
   * - halt_waits_for_drain.sh
     - halted waits on the packer's busy term instead of the bank flag
     - ``halt set ahead of a core reset: STATUS reads 06, not halted``
   * - halt_core_reset_status.sh
     - halted is shown only for a halt newly set, by a flag with no reset
     - ``core reset with halt set: STATUS reads 02 after the release, not
       halted``
   * - halt_core_reset_held.sh
     - halt is held over the first clearing copy after a reset that found
       halt set
     - ``core reset with halt set: intake stayed closed after halt was
       cleared`` and ``... nothing accepted after halt was cleared``
   * - halt_core_reset_drain.sh
     - after a core reset that comes up halted the packer sees no free
       FIFO slot until the next core reset
     - ``core reset with halt set: no record of epoch 394 decoded from the
       drain after halt was cleared``

The check that ready stays low through the reset shares its message with
the copy sweep, so no script can tell the two apart; it failed on a
throwaway copy while the case was written. The halt case runs at one
reset offset only.

The accumulator survivor
------------------------

The survivor of the sign-off's draw is

.. code-block:: text

   rtl/vte_word_assembler.sv:71: g_core[3].u_assembler.acc_q[357] stuck at 0 in
   'if (word_valid_q) begin', in the logic of g_core[3].u_assembler.acc_kept
   (Yosys's $mux, pin A, bit 357 of 631)

Pin A is the input that the mux takes while word_valid_q is low, when no
word leaves and acc_kept is acc_q unshifted. The argument from the widths
in doc/plan.rst:

* A segment is taken only while stall_q is low, that is when the fill of
  the edge before was at most 480 bits, so base_q is at most 240 once that
  word has left. At LANES = 2 a segment is at most 27 + 110 + 147 = 284
  bits, so fill_q never passes 524, and a segment is 0 above its length,
  so acc_q holds no 1 at or above fill_q.
* A fill of 240 or more always sends a word, so word_valid_q is low only
  while fill_q is below 240. On pin A, acc_q is then 0 above bit 239, and
  forcing bit 357 to 0 there changes nothing.

The bound check asserts both steps in every assembler in every run. Bit
357 itself is set in 10 of the 12 runs (at 4,035 to 4,204 edges a core in
reset_core), always with a word leaving, so the earlier wording that no
reachable state sets the bit was wrong: no reachable state sets it while
the mutated input is in use. No test at the ports can kill this mutant,
and the sign-off's proof of it did not finish, so it stays a survivor of
the draw. tests/cases/assembler_bit_set.sh sets the bit on pin A in core 3
(stuck at 1, the opposite change), and every run fails on
``assembler 3: fill bound: acc_q holds a 1 at or above fill_q 0``. The
check takes LANES = 2 as built; a build at LANES = 4 would need it changed.

Sign-off's function checks
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit a68a089)
     - after (commit 39199b1)
   * - bench runs
     - 12 pass
     - 12 pass
   * - RTL simulation, all runs (rtl_simulation_s)
     - 4.6 s
     - 6.3 s (reset_core 3.5 s)
   * - lines, branches covered
     - 100%, 98.529%
     - 100%, 98.529%
   * - mutants, all and control
     - 29 of 30 (2 proved equivalent, 1 set aside), 20 of 20
     - 29 of 30 (2 proved equivalent, 1 set aside), 20 of 20
   * - gate-level runs
     - not run here
     - 24 of 24, 764 s at -j 4

From the run after (`signoff run signoff/vte.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4`, commit 39199b1):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        18 of 18 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 886 s
           pass lines: 100 % (at least 90), 633 of 633 covered
           pass branches: 98.529 % (at least 90), 268 of 272 covered
           pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The new checks killed no mutant of the draw: every mutant has the same
verdict and is caught by the same run as before. The survivor is the one
above. Since the gathers run's stress phase (commit 46cdee1) fails on the
frozen RTL, the sign-off cannot measure coverage or mutants on release
1.0's configuration; both stand in signoff/pending, and CI measures them
on ECO 1's configuration instead, with the same figures and survivor
(runs/eco-sync.rst).

Record of the released figures
------------------------------

runs/signoff.csv held the figures of commit 4e702da. The layout was rebuilt
from synthesis to GDS at the head of main (commit f81067a, whose RTL,
constraints and layout scripts are those of release 1.0) and, in a clean
clone, at commit 64dfc67. Both builds, and the hand-off views of both
(`make handoff`), are equal byte for byte (GDS aside, whose headers hold
dates):

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - synth/vte.v
     - a4f060a663a6bf563fd8ff1404fb89d6
   * - pnr/final.def
     - 4a299f67f5e69f77e9ab6a7cfe494ca6
   * - vte.v (pnr/final.v)
     - 982bf0a7c3dd4037971fe1e4d95d5c4f
   * - vte.spef (pnr/final.spef)
     - 5e13831aa3ef9e65895ade57a4729b7d
   * - scan_chains.txt
     - 39c4bb0132de7e7b3326c3defc83ad1e
   * - vte.lef
     - 94db75bf85f9992e07b17ac57eebfeb8
   * - vte_ss.lib, vte_tt.lib, vte_ff.lib
     - cdd02bdc7d3ee4ef9d93d8b5d0ff4e11, 97f0d476197765d329031adbb044ef76,
       13b2a1dcde768c6947491aae3226b532
   * - func_ss.sdc, func_tt.sdc, func_ff.sdc
     - 50baac823b9853675f6aed065688cefe, 95c8d2a12ba11baa7d123362d6c52816,
       7b1a109c1f846aff4bcec5385726c970
   * - shift_ss.sdc, shift_tt.sdc, shift_ff.sdc
     - 43bd31eba3739ee9819de6bb60a2fd82, 9b54881df8ed6e960ba6628f965474c9,
       b80417fc0f4aaf71c6a225bd02fde783

`signoff run signoff/vte.toml --only slack --record` on the build of
commit f81067a passed slack (36 of 36 items, 620 s) and wrote its three
figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 620 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.00506 hold_slack_ns=0.001531 period_ns=0.68


.. list-table::
   :header-rows: 1

   * - figure
     - recorded before (4e702da)
     - recorded now (release layout)
   * - setup_slack_ns
     - 0.015014
     - 0.00506
   * - hold_slack_ns
     - 0.003112
     - 0.001531
   * - period_ns
     - 0.68
     - 0.68

These equal the release run of release 1.0, so the next change is judged
against the released slacks. The other thirteen figures of the file are
still those of commit 4e702da. The release run of release 1.0 found all
sixteen within the record check's bounds, and setup slack was the largest
move (runs/signoff-release.rst).

Not run here: the whole sign-off, which the release run of release 1.1
(commit 3d0deaf) made on ECO 1's layout and configuration, ending in
SIGNOFF PASS with the new bench cases in its RTL and gate-level runs
(runs/signoff-release.rst, Release 1.1); the four-state runs on a
netlist; and the new cases in a two-state simulator outside the
sign-off's bench.
