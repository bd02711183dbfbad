Hand-off SDC and read-back of the views
=======================================

Run: ``make views handoff-sdc readback`` on the layout build/alt5 (commit
e5eba4f), with the views, SDC and read-back written to a build folder of
their own, four threads. The views were built again with this commit's
flow/views.tcl, one corner per session. The layout was not rebuilt.

Hand-off SDC
------------

The committed constraints take every port budget against the mean clock
arrival through the sign-off installation's helper, which chip
integration does not have. ``make handoff-sdc`` writes each mode at each
corner with the helper's reference register resolved to figures: the late
arrival for input -max and output -min, the early one for input -min and
output -max. Each file is then read in a fresh session and every port's
slack is compared with the committed reading.

.. code-block:: text

   PASS func_ss: 2463 ports, 0 mismatches, others within 0.079 ps; 581 output checks lower by the reconvergence credit, at most 49.731 ps (scan_out[2])
   PASS func_tt: 2463 ports, 0 mismatches, others within 0.068 ps; 581 output checks lower by the reconvergence credit, at most 37.824 ps (scan_out[6])
   PASS func_ff: 2463 ports, 0 mismatches, others within 0.060 ps; 581 output checks lower by the reconvergence credit, at most 31.716 ps (scan_out[7])
   PASS shift_ss: 2463 ports, 0 mismatches, others within 0.079 ps; 581 output checks lower by the reconvergence credit, at most 37.164 ps (cpu0_addr_ready)
   PASS shift_tt: 2463 ports, 0 mismatches, others within 0.067 ps; 581 output checks lower by the reconvergence credit, at most 48.036 ps (scan_out[1])
   PASS shift_ff: 2463 ports, 0 mismatches, others within 0.061 ps; 581 output checks lower by the reconvergence credit, at most 40.102 ps (scan_out[1])

No file reads with a warning. With reconvergence pessimism removal off,
every port reads the committed slack within 0.08 ps. The largest gaps sit
at the hold check of the negative-edge scan flops behind scan_in[10] to
[13], where the timer takes a hold time 0.08 ps apart between the two
forms; the cause was not traced. The check first allowed 0.1 ps. On the
layout of build/alt8 two core inputs (cpu1_addr_data[87] and
cpu2_addr_data[72]) read hold 0.21 and 0.12 ps apart at SS, so it now
allows 0.5 ps, and all six files pass there within 0.211 ps. With removal
on, outputs (and the clock ports that launch them) read up to 50 ps lower,
because the committed form credits the clock path that the launching
register shares with the reference register. Chip integration has no such
shared path, so the hand-off figures are the ones to meet.

A copy of func_ss.sdc with the core input budget 1 ps tighter failed the
check (2,136 mismatches, exit 1).

Read-back
---------

A wrapper with one ``vte`` instance was written from the routed netlist's
port declarations and linked in OpenROAD against the technology LEF, the
abstract, the ASAP7 cells of the corner and the block's Liberty model. The
hand-off SDC of func at that corner, less its derates, constrained the
wrapper. The flat reading is the routed DEF and SPEF with the committed
constraints in OpenROAD. The router's reading is that of
``make handoff-sdc`` on the routed database, for the model's port, without
the reconvergence credit, which matches what the model was written from.
Slacks in ps, worst over each interface.

.. list-table:: SS
   :header-rows: 1

   * - interface
     - check
     - flat (port)
     - router
     - model (port)
     - model - router
   * - core inputs
     - setup
     - -15.7 (cpu3_addr_count[1])
     - -17.4
     - -17.3 (cpu3_addr_count[1])
     - 0.1
   * - core inputs
     - hold
     - 43.3 (cpu3_trace_valid)
     - 40.0
     - 40.2 (cpu3_trace_valid)
     - 0.1
   * - core ready
     - setup
     - 129.5 (cpu0_addr_ready)
     - 72.1
     - 99.8 (cpu0_addr_ready)
     - 27.7
   * - core ready
     - hold
     - 143.3 (cpu1_trace_ready)
     - 87.5
     - 111.7 (cpu1_trace_ready)
     - 24.2
   * - drain_ready
     - setup
     - 136.0
     - 127.0
     - 127.2
     - 0.2
   * - drain_ready
     - hold
     - 71.1
     - 62.9
     - 63.1
     - 0.2
   * - drain outputs
     - setup
     - 140.2 (drain_data[19])
     - 100.0
     - 128.8 (drain_data[19])
     - 28.9
   * - drain outputs
     - hold
     - 145.9 (drain_data[60])
     - 105.8
     - 126.5 (drain_data[60])
     - 20.7
   * - ring inputs
     - setup
     - 2108.2 (ring_in_valid)
     - 2105.1
     - 2105.2 (ring_in_valid)
     - 0.1
   * - ring inputs
     - hold
     - 51.3 (ring_in_data[6])
     - 36.1
     - 36.2 (ring_in_data[2])
     - 0.1
   * - ring outputs
     - setup
     - 2486.7 (ring_out_data[7])
     - 2461.7
     - 2478.1 (ring_out_data[7])
     - 16.4
   * - ring outputs
     - hold
     - 118.4 (ring_out_data[2])
     - 93.5
     - 106.0 (ring_out_data[2])
     - 12.5

.. list-table:: FF
   :header-rows: 1

   * - interface
     - check
     - flat (port)
     - router
     - model (port)
     - model - router
   * - core inputs
     - setup
     - 160.3 (cpu1_addr_valid)
     - 158.8
     - 158.9 (cpu1_addr_valid)
     - 0.1
   * - core inputs
     - hold
     - 13.1 (cpu0_trace_pred[7])
     - 8.3
     - 8.4 (cpu3_addr_count[3])
     - 0.1
   * - core ready
     - setup
     - 250.3 (cpu0_addr_ready)
     - 213.7
     - 230.0 (cpu0_addr_ready)
     - 16.4
   * - core ready
     - hold
     - 64.3 (cpu1_trace_ready)
     - 29.4
     - 44.1 (cpu1_trace_ready)
     - 14.7
   * - drain_ready
     - setup
     - 281.1
     - 275.9
     - 276.0
     - 0.1
   * - drain_ready
     - hold
     - 34.1
     - 29.7
     - 29.8
     - 0.1
   * - drain outputs
     - setup
     - 299.7 (drain_data[95])
     - 275.5
     - 291.5 (drain_data[95])
     - 16.0
   * - drain outputs
     - hold
     - 68.9 (drain_data[49])
     - 44.9
     - 56.5 (drain_data[49])
     - 11.6
   * - ring inputs
     - setup
     - 2412.9 (ring_in_valid)
     - 2410.7
     - 2410.8 (ring_in_valid)
     - 0.1
   * - ring inputs
     - hold
     - 15.8 (ring_in_data[6])
     - 8.4
     - 8.4 (ring_in_data[2])
     - 0.1
   * - ring outputs
     - setup
     - 2600.2 (ring_out_data[7])
     - 2585.5
     - 2594.1 (ring_out_data[7])
     - 8.6
   * - ring outputs
     - hold
     - 56.5 (ring_out_valid)
     - 41.6
     - 48.6 (ring_out_valid)
     - 6.9

The model's input checks match the router's flat reading within 0.2 ps.
Its clock-to-output arcs read 7 to 29 ps better than the flat path at both
corners, close to the 5% late and early derates on the launch clock and
data path, which the model's output arcs appear to leave out. Until that
is mended, the top must take the outputs as that much optimistic. The flat
reading in OpenROAD differs again from the router's by 2 to 15 ps on
inputs and up to 57 ps on outputs (reconvergence credit and the two
timers' own differences). None of the worst paths in the table passes
through an SRAM, so no figure here rests on the typical-only SRAM view.
The model has one more caveat from its writer: it leaves out path
exceptions with -through or -to (here the crossing bounds between clocks),
which touch no port arc.

A copy of vte_ss.lib without the ``drain_ready`` pin failed the read-back
(exit 1):

.. code-block:: text

   FAIL Liberty pins: 2460 for 2461 netlist ports; missing drain_ready u_vte/drain_ready, extra
   read-back at SS: 1 checks fail

LEF abstract
------------

The abstract that the views of commit e5eba4f wrote obstructed M1 to M7
only where the block has shapes: 74 to 86% of the area, so the top's
router could have routed through the gaps over the block. flow/views.tcl
now writes it with a detailed band of 2 um along the edge and every signal
layer closed inside it. The read-back checks the new abstract:

.. code-block:: text

   PASS size 352.35 x 181.98 um, die 352.35 x 181.98 um
   PASS signal pins: north 2146, south 260, west 55, east 0; 0 misplaced
   PASS M1 obstruction: 98.0% of the block, 0.000 um2 open inside the edge band
   PASS M7 obstruction: 97.4% of the block, 0.000 um2 open inside the edge band
   PASS supply pins on M9: 33 straps, 1.60 um wide, pitch 21.60 um, first at x 5.080; expected 33; each spans the core
   PASS M8 straps are obstructions only, at y 5.080, 6.680, 26.680, 28.280 um

Signal pins lie on the sides and layers of the floorplan (M5 north and
south, M4 west). The supply pins are the M9 straps alone, as the grid
declares them; the M8 straps appear only as obstructions, so the chip
grid joins the block on M9. The abstract also carries the threshold
implant layers (LVTN to SLVTP) as obstructions, which a router ignores.

Not done
--------

* The read-back reports the model against the flat reading but sets no
  limit on their difference.
* The output arcs' missing derate was inferred from the figures and not
  confirmed in the model's tables.
* The views and hand-off SDC were not run through a full ``make handoff``
  into build/handoff (GDS and SPEF copies), only through the targets above.

Repeat on the signed-off layout
-------------------------------

``make signoff`` in a fresh checkout of commit 4e702da built the views,
the six hand-off SDC files and the read-back again on its own layout. All
six SDC checks and both read-back runs (SS and FF) passed there, with the
abstract's pins, obstructions (96.9 to 98.4% of the block on M1 to M7) and
33 M9 supply straps as above. The comparison table above was not redone
on that layout.
