ECO per mode: setup, shift hold and slew closed
===============================================

The layout of build/alt5 (flow of commit e5eba4f) missed three classes at
sign-off (``signoff run --only slack,electrical,crossings,...``, out
build/signoff-audit5, stopped after the slack and electrical checks had
reported):

* setup at SS in func: -30.6 ps (the flow's own reading: -36.0 ps),
* hold in shift at FF: -2.95 ps on 91 endpoints, the core-port inputs into
  the skid entries,
* slew at SS: 3 pins over, worst 0.499 ns at ``load_slew36078/A`` and
  0.473 ns at the clock mux select ``u_clock_ctrl__081__select_A1/A``, both
  on the net ``u_clock_ctrl._025_`` (an INVx1 driving 34 fF across 130 um),
* output hold in shift: -193 ps at SS on ``ring_out_data[2]``.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew36078/A 0.4992 ns (at most 0.32), u_clock_ctrl__081__select_A1/A 0.4729 ns (at most 0.32)
   fail setup/func/SS: -0.030591 ns (at least 0), u_trace_buffer.g_bank[0].g_macro[0].u_sram.u_macro/rd_out[20] to u_drain.memory[1044]$_DFFE_PP_/D; 87 of 43529 endpoints miss, by 0.6567 ns in all
   fail output_hold/shift/SS: -0.19279 ns (at least 0), u_ring_node.ring_out_data[2]$_DFFE_PP_/QN to ring_out_data[2]; 9 of 290 endpoints miss, by 1.479 ns in all
   fail hold/shift/FF: -0.00295 ns (at least 0), cpu0_trace_pred[7] to g_core[0].u_slice.u_trace_skid.entry[1][79]$_DFFE_PP_/D; 91 of 43195 endpoints miss

Causes
------

The old ECO stage switched modes inside one session. After shift mode had
been timed, the session read func at -281 ps setup and -270 ps hold where a
fresh session reads -36 ps and +8 ps, so its convergence test and the shift
hold repair worked on wrong figures. A fresh shift session on the same
layout reads hold -198 ps at FF on ``ring_out_*`` and -43 ps on
``drain_data``: the tester strobes against scan_clk's mean arrival over all
trees, and the ring and fab trees are 250 ps and 80 ps shorter than
core_clk's. The sign-off run of build/signoff-full3 had read a copy of the
shift constraints without output hold, so it did not show these.

The slew misses sit on a net that case analysis holds constant (scan_mode
is 0 in func, 1 in shift). The timer gives such nets no slew, so repair
never saw them, while sign-off does.

Setup repair stopped with 13,000 um2 of the core free: at the
router's default price of period against area, the last steps did not
pay. The last misses were the half-cycle paths from the packer's falling-
edge address registers into the SRAMs of banks 6 and 7, whose clock pins
were trimmed to the same 350 ps as the flops.

Fixes
-----

* ECO in three fresh sessions, each with one mode's constraints and the
  parasitics extracted after the step before: func, func again, shift hold.
* The mode's case analysis is lifted while ``repair_design`` runs, with a
  slew margin of 15%.
* Hold at the core inputs is padded by 10 ps in the func steps, where setup
  is seen. Without it, the shift step turned a port buffer into an
  HB1xp67 and func setup fell to -52.6 ps (build/alt7).
* Setup repair aims at +10 ps in every stage, and the router's hook prices
  period higher (tools/pnr_hooks.tcl), with the longer schedule in the ECO.
* SRAM clock pins are trimmed to 360 ps, 10 ps after the flops. The SRAM
  read paths had 32 to 85 ps in hand and the paths into the SRAMs -3 to
  45 ps (build/ecoB).

Results
-------

.. list-table:: Flow readings after the ECO (extracted), and sign-off
   :header-rows: 1

   * - run
     - change
     - func setup SS (ps)
     - func hold FF (ps)
     - shift hold FF (ps)
   * - build/alt5
     - old ECO
     - -36.0
     - +8.0
     - -197.7 (fresh session)
   * - build/ecotest (alt5 routed)
     - ECO per mode
     - -35.3
     - +8.0
     - +3.1
   * - build/alt6 (clean)
     - repair price and margin in every stage
     - -2.9 (one func round)
     - +7.7
     - +3.6
   * - build/ecoA (alt6 routed)
     - case analysis lifted for repair_design
     - -15.9
     - +7.7
     - not run
   * - build/ecoB (alt6 routed)
     - and the longer schedule
     - -3.0
     - +5.1
     - +3.1
   * - build/alt7 (clean)
     - SRAM clock pins at 360 ps
     - +6.1 after func, -52.6 after shift
     - +8.0
     - +3.2
   * - build/alt8 (alt7 routed)
     - core-input hold padded in func
     - +6.0
     - +8.0
     - +3.6

Sign-off on build/alt8 (``--only slack,electrical``, out build/signoff-se8):
both pass at every mode and corner, with setup slack +15.0 ps and hold slack
+3.1 ps over all modes and corners, and no slew, capacitance or fanout miss.

.. code-block:: text

   slack setup/func/SS: 0.015014 ns (at least 0), g_core[0].u_slice.u_addr_skid.read_slot$_SDFFE_PP0P_/QN to g_core[0].u_slice.g_lane[1].u_lane.groups_m1_q[0]$_DFFE_PP_/D
   slack hold/shift/FF: 0.003112 ns (at least 0), cpu3_addr_data[81] to g_core[3].u_slice.u_addr_skid.entry[1][81]$_DFFE_PP_/D
   electrical slew/func/SS: 0 pins over; worst rebuffer29188/A 0.2568 ns (at most 0.32)

The trim of the bank regions reads 361.6 to 363.3 ps mean at SS in the
final stage's log, and the clock report of build/alt7 keeps every core_clk
sink within 320 to 380 ps (334.0 to 376.4 ps, skew 42.4 ps).

The flow and sign-off read setup within 9 ps of each other, sign-off the
better: -36.0 against -30.6 ps on build/alt5, and +6.0 against +15.0 ps on
the signed-off layout (runs/signoff-final.rst). Sign-off extracts the
layout again and times each corner in a session of its own, while the
flow times both corners in one session on its own extraction. The gap was
not split further between these. The flow's repair aims at
+10 ps, so sign-off's pass does not rest on the gap.

Not run here: the flow's readings at TT.
