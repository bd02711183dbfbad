ECO 2 rounds
============

ECO 2 (ECO 2: setup and hold margin) was worked out in ten trial builds on ECO 1's
routed layout, each judged in the router's timer and, where that looked
worth it, by ``signoff run signoff/vte_eco2.toml --only slack``. The start
is release 1.1's layout as rebuilt by make eco1 from commit 2ae277b, equal
byte for byte to the layout of its release run. Trials 1 to 7 ran from the
working tree between commits 2ae277b and 1505a33 with the settings named
below; trial 8 is commit fe3b29d, trial 9 its working tree, and trial 10
commit 90ae3cd, the ECO's final build. Router figures are at SS (setup) and FF
(hold), in ps.

Before
------

Sign-off's reading of release 1.1 (its release run, timing at func SS and
shift FF):

::

    setup  u_trace_buffer.g_bank[6].g_macro[0].u_sram.u_macro/rd_out[46]
           -> u_drain.memory[814]/D                                    +5.06 ps
    hold   cpu2_addr_data[164] -> g_core[2].u_slice.u_addr_skid.entry[1][164]/D
           (shift, FF)                                                 +2.02 ps
    setup under 30 ps: 258 endpoints (250 of them SRAM reads into the drain)
    shift hold at FF under 5 ps: 289 endpoints, all from core inputs

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added, resized
     - router after
     - sign-off slack
     - decided
   * - 1
     - repair only: setup margin 30, hold margin 8, core inputs' min delay
       padded by 22 ps; the router's own extraction
     - 5,802, 82
     - setup +3.1, 2,027 ends under 30
     - not run
     - setup repair gained 3 ps on the SRAM read path (RSZ-9933: further
       steps cost more area than they gained); the padded hold repair put
       5,800 cells on the core inputs and took their setup
   * - 2
     - drain memory clock buffers (185 registers, 27 buffers), pad 13.5,
       hold margin 10; the router's own extraction
     - 7,654, 7,831
     - setup +16.2
     - setup +5.8 (bank 7 to u_drain.memory[1578], a register not moved),
       hold +4.5 (shift FF, cpu3_addr_data[90])
     - the router's extraction read the SRAM read paths 5 to 10 ps fast,
       so it chose too few registers: OpenROAD's extraction from here on,
       whose SPEF equals sign-off's
   * - 3
     - OpenROAD's extraction, two rounds; 249 registers, 38 buffers; pad
       11.5, hold margin 8, core input max delay credited 12
     - 9,317, 49
     - setup +2.8 (core inputs), 1,174 ends under 30
     - not run
     - the hold repair padded 5,039 and then 4,240 cells on core input
       paths and took their setup: no more pads
   * - 4
     - one hold cell on each core input's own net where its hold reads low
     - 0
     - stopped
     - not run
     - the constraints were read before the parasitics, so the port
       budgets took another reference register and no port read low:
       parasitics first, then constraints, in every session
   * - 5
     - as 4, read in that order: 318 ports got a cell
     - stopped after round one
     - setup +9.5 before repair
     - not run
     - a cell on the port's net slowed the port's other paths (valid to
       ready): cells at register pins instead
   * - 6
     - hold cells at 629 register pins, hold repair of missed ends only
     - 4,989, 117
     - setup +4.7 (core input to g_core[0].u_slice.trace_ready)
     - not run
     - with no end missed, the second round's hold repair still padded
       4,235 narrowly met core input paths: hold repair runs only where an
       end misses
   * - 7
     - as 6, hold repair only where an end misses
     - 758, 208
     - setup +14.6 (core input, read 8 ps low)
     - setup +19.5 (g_core[2]...groups_m1_q[0]), hold +6.7 (FF, both
       modes)
     - round one's hold cell at groups_m1_q[0] (hold +5.7, already above
       the target) took its setup from 24 to 3 ps: hold repair keeps
       setup above 25 ps
   * - 8 (fe3b29d)
     - as 7, hold repair with a setup floor of 25 ps
     - 758, 108 in round one; 4, 0 in round two
     - setup +14.7 (core input, read 8 ps low)
     - setup +22.6, hold +6.7 (FF, both modes)
     - all six margin goals met, but the clock report failed: 64 sinks
       above 380 ps at SS (53 moved registers behind the buffers with the
       most sinks, and 11 SRAM pins that release 1.1 already had there on
       sign-off's parasitics); its record run was stopped
   * - 9
     - bank regions trimmed again to 360 ps; drain buffers of at most 12
       sinks, sized against 376 ps; 55 registers, 14 buffers
     - 653, 34
     - setup +13.8 (SRAM writes, read 14 ps low)
     - setup +19.5 (cpu3_addr_valid to g_core[3].u_slice.addr_ready, 26.8
       in trial 8: sign-off's reference register moved), hold +6.0;
       clock report passes
     - no credit on the core inputs, and their hold cells after setup
       repair, in both rounds
   * - 10 (90ae3cd)
     - as 9, core inputs uncredited, hold cells after setup repair
     - 4,161, 9,065 in round one; 140, 0 in round two
     - setup +13.5 (SRAM writes, read 14 ps low)
     - setup +22.2, hold +5.9 (shift FF); clock report passes at SS and
       FF
     - taken

After
-----

Sign-off's slack check of trial 10 (``signoff run signoff/vte_eco2.toml
--only slack``), the layout that the record run of commit 90ae3cd signs:

::

    figures: period_ns=0.68 setup_slack_ns=0.022172 hold_slack_ns=0.005908

    setup  g_core[0].u_assembler.word_valid_q -> u_clock_ctrl.enable_q[4]/D
           (func SS)                                                   +22.2 ps
    setup  SRAM reads into the drain, worst (bank 0)                   +24.8 ps
    setup  packer writes into the SRAMs, worst (bank 7)                +27.5 ps
    hold   cpu3_trace_pred[18] -> g_core[3].u_slice.u_trace_skid.entry[0][90]/D
           (shift FF)                                                   +5.9 ps
    hold   u_drain.memory[725]/QN -> u_drain.memory[1220]/SI (FF)      +6.3 ps
    setup under 30 ps: 20 endpoints; shift hold at FF under 8 ps: 301

Its clock report (make clock-report): no core_clk sink outside 320 to
380 ps at SS (334.8 to 376.4 ps), skew 41.6 ps at SS and 42.0 ps at FF,
SLVT share 24.7% (20.1% on release 1.1).

.. list-table:: Margins, sign-off's reading
   :header-rows: 1

   * - figure
     - release 1.1
     - trial 10
     - target
   * - setup, func SS
     - +5.06
     - +22.2
     - +20
   * - setup, shift SS
     - +568.2
     - +568.2
     - +20
   * - hold, func SS / FF
     - +27.5 / +5.7
     - +25.9 / +6.3
     - +5
   * - hold, shift SS / FF
     - +27.5 / +2.0
     - +25.9 / +5.9
     - +5

Not judged in these trials: the sign-off checks other than slack, which
the record run of the final build covers (runs/table.rst). The hold margin
left at shift FF is 0.9 ps over the target. Setup repair in trial 10
resized 9,065 cells against 34 in trial 9, because the uncredited core
inputs and the SRAM writes both read low in the router's timer.

Record run
----------

``make signoff-eco2 SIGNOFF_ARGS="--record --only ..."`` at commit 90ae3cd
on the build of trial 10, with every check but the timing audit (sdc,
constrained, exceptions and clocks, which took 3 h 27 min in release
1.1's run and did not fit this session):

::

    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL vte_eco2 (not signed off): 25 passed; not applicable: antenna,
      rebuilt, levels, faults, record; not run: clocks, sdc, constrained, exceptions

Excerpts of its reports (build/eco2/signoff/vte_eco2):

::

    frozen: ports, pins, pin_order, outline, logic         pass (5 of 5)
    goals: setup_slack_func_SS_ns, setup_slack_shift_SS_ns, hold_slack_func_SS_ns,
           hold_slack_func_FF_ns, hold_slack_shift_SS_ns, hold_slack_shift_FF_ns,
           die_area_um2 and the three bench goals           pass (10 of 10)

    timing/func/SS/setup.rpt, worst core_clk path
    Startpoint: g_core[0].u_assembler.word_valid_q$_SDFF_PP0_
    Endpoint: u_clock_ctrl.enable_q[4]$_SDFF_PP1_
                                            0.0222   slack (MET)

    timing/shift/FF/hold.rpt, worst path
    Startpoint: cpu3_trace_pred[18] (input port clocked by scan_clk)
    Endpoint: g_core[3].u_slice.u_trace_skid.entry[0][90]$_DFFE_PP_
                                            0.3447   data arrival time
                                            0.3388   data required time
                                            0.0059   slack (MET)

Figures of its report.json: cells added 4,301, removed 0, resized 9,065,
moved 2,204, nets rerouted 23,166; power 121.42 mW (120.62 on release
1.1); IR drop 0.51% (3.58 mV); die 64,120.7 um2; router and DRC
violations 0; lines 100%, branches 98.529%, mutants 29 of 30 and 20 of 20.

The project's checks beside it: bench-internal, the hand-off views and
SDC, read-back (model within 1.3 ps of the flat reading at SS, 0.3 ps at
FF), the picture (runs/eco-timing-layout.png), the clock report (no sink
outside 320 to 380 ps), reset-x, scan-shift and shift-exceptions passed.
flow-check failed on shift hold at FF (-4.6 ps, the router's reading of the
drain_data outputs against a moved memory register); it is listed in
signoff/pending (flow_shift_hold_slack) with sign-off's +41.0 ps on that
output, and passes as OPEN since commit 851ee04. layout-changes gives 4,301
logic cells added, none removed, 9,543 moved or changed and 18,995 nets
rerouted. make equiv did not run after the failed flow check; sign-off's
equiv and rtl checks passed.

Not checked in this run: the timing audit. Because the audit did not
run, --record wrote vte_eco2's row of runs/signoff.csv without the four
figures that only the audit measures (timed_endpoints, exceptions,
excepted_endpoints, max_delays_ns), and ECO 2's release run of commit
9004f4e failed its record check on them (runs/signoff-release.rst); a
record run of the audit alone has since written them. The
2,204 moved cells are traced below (Cells moved).

Cells moved
-----------

Sign-off's frozen check counted 2,204 cells of ECO 1's layout at another
place in ECO 2's, although flow/eco_timing.tcl locks every cell that keeps
its size. scripts/cell_moves.py sorts the logic cells of two DEF files by
what happened to them. On ECO 1's final DEF against ECO 2's (the build of
commit 90ae3cd, equal to the release run's build below):

.. code-block:: text

   kept: 124916
   resized in place: 7339
   resized and moved: 1726
   resized and moved, other row: 1034
   moved, master kept: 478
   moved, master kept, other row: 36
   added: 4301
   moved, master kept, distance (x plus y): most often 0.054 um 360, 0.108 um 56, 0.216 um 12, 0.270 um 11, 0.540 um 5; largest 4.698 um

scripts/cell_moves.py stops on a DEF whose COMPONENTS section it cannot
read in full: on ECO 1's DEF cut at 5 MB it printed ``COMPONENTS section
or UNITS not read in full (56966 components of 276932)`` and exited 1.

So 1,726 of the 2,204 are resized cells, which the script lets move, and
478 kept their size. 471 of those moved in the first round and 7 in the
second (the same script between the rounds' DEF files). The legalisation
in both rounds reports a displacement of 0.0 um: the cells had moved
before it. make eco2-repair-moves loads ECO 1's routed database with the
first round's parasitics, runs only the first round's setup repair and
writes the DEF before any placement command. Its two commands, run on
the build of release 1.2's release run (commit 9004f4e, eight threads,
19 s), gave:

.. code-block:: text

   kept: 124952
   resized in place: 6967
   resized and moved: 2135
   moved, master kept: 405
   moved, master kept, other row: 27
   added: 2697
   moved, master kept, distance (x plus y): most often 0.054 um 223, 0.108 um 135, 0.216 um 8, 0.270 um 8, 0.162 um 7; largest 5.562 um

The repair alone, with -skip_cell_moves and with no placement command
after it, moved 405 cells whose size it kept, and moved 2,135 of the
cells that it resized.

The router's repair places each cell that it resizes or adds, and shifts
the neighbours in its way, mostly by one site, whatever the lock around
the later legalisation says. The moved cells' nets were routed again with
the changed ones, and the record run's DRC, LVS and timing read the
layout as moved. Locking the unchanged cells before the repair was not
tried; it would change ECO 2's layout.

