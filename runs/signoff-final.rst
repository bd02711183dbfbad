Full sign-off of a clean checkout
=================================

Run: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
4e702da, build folder of its own, on 15 cores with the sign-off at -j 6.
It built the flow from synthesis to GDS, the hand-off views and their
read-back, the picture, the clock report, the reset and scan simulations,
the flow checks of both modes and the equivalence check, then ran the
whole ``signoff run``. It took 159 minutes, of which the timing audit of
shift mode took 141 (8,463 s for the timing group).

The layout is identical to build/alt8 (the DEF of the routed stage
compares equal), so runs/eco-modes.rst holds the flow's side of it.

Verdict
-------

::

    SIGNOFF PASS vte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the fresh clone, which has no
locked copy beside it; run from the project's own checkout it passes
(``signoff run --only lock``, 2 of 2 items). The record check wrote the 16
figures of runs/signoff.csv and compared none.

.. code-block:: text

     N/A   lock         (no locked copy beside the fresh clone, so nothing was compared)
     N/A   rebuilt      no [[rebuilt]] view is listed
     N/A   frozen       the configuration freezes nothing
     N/A   antenna      the kit has no antenna rules
     PASS  size         2 of 2 items passed, 44 s
     PASS  placement    4 of 4 items passed, 56 s
     PASS  structure    7 of 7 items passed, 73 s
     PASS  design       14 of 14 items passed, 82 s
     PASS  grid         7 of 7 items passed, 98 s
     PASS  crossings    9 of 9 items passed, 147 s
     PASS  macros       7 of 7 items passed, 377 s
     PASS  coverage     3 of 3 items passed, 380 s
     PASS  lvs          7 of 7 items passed, 451 s
     PASS  bench        18 of 18 items passed, 459 s
     PASS  parasitics   3 of 3 items passed, 673 s
     PASS  electrical   13 of 13 items passed, 673 s
     PASS  slack        36 of 36 items passed, 676 s
     PASS  corners      11 of 11 items passed, 676 s
     PASS  routing      6 of 6 items passed, 1221 s
     PASS  power        5 of 5 items passed, 1291 s
     PASS  ir           2 of 2 items passed, 1451 s
     PASS  gatesim      24 of 24 items passed, 1539 s
     PASS  equiv        6 of 6 items passed, 1964 s
     PASS  rtl          6 of 6 items passed, 2188 s
     PASS  drc          3 of 3 items passed, 2224 s
     PASS  mutants      2 of 2 items passed, 2327 s
     PASS  exceptions   3 of 3 items passed, 8463 s
     PASS  clocks       16 of 16 items passed, 8463 s
     PASS  constrained  19 of 19 items passed, 8463 s
     PASS  sdc          23 of 23 items passed, 8465 s
     N/A   levels       no macro is a hardened block with a gds and no netlist
     PASS  goals        4 of 4 items passed, 0 s
     N/A   faults       no [[fault]] is listed for this run
     N/A   record       16 figures were written to runs/signoff.csv, not compared

Excerpts
--------

.. code-block:: text

   slack setup/func/SS  0.015014 ns, g_core[0].u_slice.u_addr_skid.read_slot to g_core[0].u_slice.g_lane[1].u_lane.groups_m1_q[0]
   slack hold/func/FF   0.004764 ns, u_drain.drain_data[183] to u_drain.drain_data[253]/SI
   slack hold/shift/FF  0.003112 ns, cpu3_addr_data[81] to g_core[3].u_slice.u_addr_skid.entry[1][81]
   slack output_hold/shift/FF  0.047612 ns, u_drain.drain_data[72] to drain_data[72]
   ir drop/VDD  0.47229 % (at most 3), 3.31 mV at clk_core_root
   ir drop/VSS  0.43871 % (at most 3), 3.07 mV at clk_core_west
   power total  120.6 mW on the run test=workload, mode func, corner TT
   size cells   1.0716e+05 cells (at most 2.4e+05), buffers and ties aside
   goals die_area_um2  64121 (at most 64200)

Notes that the run printed and that stay open:

* The exceptions check passes, and notes that the false paths inside one
  clock at the shift constraints (hold to the synchronizer first stages,
  the ring node's held registers and the drain output stage) need the
  project's own proof or assertion. Their reason rests on the scan shift
  simulation, which shifts through every chain with scan_en high and
  checks every scan output; no assertion in the bench checks that these
  inputs are never sampled in shift.
* The DRC deck ran on 137 of the die's 684 windows, as the command draws
  them; a run with another --seed draws others.
* Power and IR are estimates for the SRAMs, which have a typical view and
  1.5 mW each.
* One mutant of 30 survives, the same as before (a bit of the word
  assembler's accumulator that no reachable state sets).
