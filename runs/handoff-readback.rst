Hand-off SDC and read-back of the views
=======================================

Run: ``make handoff`` and ``make readback`` inside the release run of
release 1.0, commit 64dfc67 (``make signoff SIGNOFF_ARGS=--release`` in a
fresh checkout; runs/signoff-release.rst), on its routed layout. The same
targets in the release run of commit e1269a3 and on build/alt10, whose
routed DEFs are identical, gave the same lines.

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

   PASS func_ss: 2463 ports, 0 mismatches, others within 0.098 ps; 581 output checks lower by the reconvergence credit, at most 38.263 ps (drain_data[183])
   PASS func_tt: 2463 ports, 0 mismatches, others within 0.201 ps; 581 output checks lower by the reconvergence credit, at most 37.476 ps (scan_out[6])
   PASS func_ff: 2463 ports, 0 mismatches, others within 0.067 ps; 581 output checks lower by the reconvergence credit, at most 31.185 ps (scan_out[6])
   PASS shift_ss: 2463 ports, 0 mismatches, others within 0.098 ps; 580 output checks lower by the reconvergence credit, at most 35.092 ps (cpu2_addr_ready)
   PASS shift_tt: 2463 ports, 0 mismatches, others within 0.202 ps; 580 output checks lower by the reconvergence credit, at most 25.698 ps (cpu2_addr_ready)
   PASS shift_ff: 2463 ports, 0 mismatches, others within 0.066 ps; 581 output checks lower by the reconvergence credit, at most 21.102 ps (scan_out[15])

No file reads with a warning. With reconvergence pessimism removal off,
every port reads the committed slack within 0.5 ps (the timer's hold time
at a few flops moves by up to 0.21 ps between the two forms). With removal
on, outputs (and the clock ports that launch them) read lower, because the
committed form credits the clock path that the launching register shares
with the reference register. Chip integration has no such shared path, so
the hand-off figures are the ones to meet.

A copy of func_ss.sdc with the core input budget 1 ps tighter failed the
check (2,136 mismatches, exit 1; build/alt5).

Read-back
---------

A wrapper with one ``vte`` instance is written from the routed netlist's
port declarations and linked in OpenROAD against the technology LEF, the
abstract, the ASAP7 cells of the corner and the block's Liberty model, and
constrained by the hand-off SDC of func at that corner as it stands. The
flat reading is the routed DEF and SPEF with the committed constraints in
OpenROAD. The router's reading is that of ``make handoff-sdc`` on the
routed database without the reconvergence credit, which matches what the
model was written from. Slacks in ps, worst over each interface.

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
     - 15.4 (cpu2_addr_count[0])
     - 10.6
     - 10.6 (cpu0_addr_valid)
     - 0.0
   * - core inputs
     - hold
     - 53.7 (cpu2_trace_valid)
     - 48.7
     - 48.8 (cpu2_trace_valid)
     - 0.0
   * - core ready
     - setup
     - 157.2 (cpu2_trace_ready)
     - 98.9
     - 98.5 (cpu2_trace_ready)
     - -0.4
   * - core ready
     - hold
     - 128.6 (cpu0_trace_ready)
     - 72.1
     - 71.8 (cpu0_trace_ready)
     - -0.3
   * - drain_ready
     - setup
     - 129.9 (drain_ready)
     - 129.3
     - 129.3 (drain_ready)
     - -0.1
   * - drain_ready
     - hold
     - 87.9 (drain_ready)
     - 77.3
     - 77.3 (drain_ready)
     - -0.0
   * - drain outputs
     - setup
     - 77.5 (drain_data[247])
     - 36.6
     - 36.6 (drain_data[247])
     - -0.1
   * - drain outputs
     - hold
     - 207.1 (drain_data[116])
     - 170.8
     - 170.7 (drain_data[116])
     - -0.1
   * - ring inputs
     - setup
     - 2098.9 (ring_in_valid)
     - 2095.8
     - 2095.8 (ring_in_valid)
     - 0.0
   * - ring inputs
     - hold
     - 50.3 (ring_in_data[6])
     - 35.4
     - 35.3 (ring_in_data[5])
     - -0.1
   * - ring outputs
     - setup
     - 1962.3 (ring_out_data[5])
     - 1937.3
     - 1936.1 (ring_out_data[5])
     - -1.2
   * - ring outputs
     - hold
     - 524.5 (ring_out_data[1])
     - 499.6
     - 499.6 (ring_out_data[1])
     - -0.0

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
     - 164.0 (cpu1_trace_valid)
     - 162.5
     - 162.5 (cpu1_trace_valid)
     - -0.0
   * - core inputs
     - hold
     - 20.4 (cpu0_addr_data[116])
     - 18.2
     - 18.1 (cpu0_addr_data[116])
     - -0.0
   * - core ready
     - setup
     - 256.1 (cpu2_trace_ready)
     - 220.8
     - 220.7 (cpu2_trace_ready)
     - -0.1
   * - core ready
     - hold
     - 62.8 (cpu0_trace_ready)
     - 28.2
     - 27.9 (cpu0_trace_ready)
     - -0.3
   * - drain_ready
     - setup
     - 272.3 (drain_ready)
     - 270.4
     - 270.4 (drain_ready)
     - -0.0
   * - drain_ready
     - hold
     - 40.8 (drain_ready)
     - 36.4
     - 36.4 (drain_ready)
     - 0.0
   * - drain outputs
     - setup
     - 286.6 (drain_data[247])
     - 264.0
     - 263.7 (drain_data[247])
     - -0.3
   * - drain outputs
     - hold
     - 121.3 (drain_data[86])
     - 98.7
     - 98.4 (drain_data[86])
     - -0.2
   * - ring inputs
     - setup
     - 2407.8 (ring_in_valid)
     - 2405.7
     - 2405.7 (ring_in_valid)
     - 0.0
   * - ring inputs
     - hold
     - 15.7 (ring_in_data[6])
     - 8.5
     - 8.5 (ring_in_data[5])
     - -0.0
   * - ring outputs
     - setup
     - 2358.9 (ring_out_data[5])
     - 2344.3
     - 2344.1 (ring_out_data[5])
     - -0.2
   * - ring outputs
     - hold
     - 247.2 (ring_out_data[6])
     - 232.5
     - 232.3 (ring_out_data[6])
     - -0.2

The model gives the router's figure within 1.2 ps at SS and 0.3 ps at FF,
and the read-back fails beyond 3 ps. The flat reading in OpenROAD differs
from the router's by 0.6 to 58.3 ps, most at the outputs (reconvergence
credit and the two timers' own differences). None of the worst paths in
the tables passes through an SRAM, so no figure here rests on the
typical-only SRAM view. The model's writer leaves out path exceptions with
-through or -to (here the crossing bounds between clocks), which touch no
port arc.

The model's clock-to-output arcs are written without derates, and the
wrapper's derates act on them as on any cell's delay. Its setup and hold
arcs at the inputs hold the block's derated paths already, and the
constraints' derates on cell and net delays do not act on check arcs. On
build/alt5 and on the layout of 4e702da the read-back had taken the
derates out of the wrapper's SDC: the inputs then matched, and the outputs
read 7 to 40 ps better than the router.

Bad inputs, each failing the read-back (exit 1) on build/alt10:

.. code-block:: text

   tests/cases/readback_derates_removed.sh (hand-off SDC without its derates)
   FAIL model against the router's flat reading: largest gap 40.4 ps (ring_out setup), at most 3.0
   tests/cases/lef_m8_pins_removed.sh (abstract without its M8 supply shapes)
   FAIL supply pins on M8: 0 straps, 1.60 um wide, pitch 21.60 um, first at y ; expected 17; ...

A copy of vte_ss.lib without the ``drain_ready`` pin failed it too
(``FAIL Liberty pins: 2460 for 2461 netlist ports``; build/alt5).

LEF abstract
------------

The abstract is written with a detailed band of 2 um along the edge and
every signal layer closed inside it. The supply pins are the M8 and M9
straps of the core grid, which declares both layers as pins.

.. code-block:: text

   PASS size 352.35 x 181.98 um, die 352.35 x 181.98 um
   PASS signal pins: north 2146, south 260, west 55, east 0; 0 misplaced
   PASS M1 obstruction: 98.0% of the block, 0.000 um2 open inside the edge band
   PASS M7 obstruction: 96.9% of the block, 0.000 um2 open inside the edge band
   PASS supply pins on no layer but M8 and M9: none
   PASS supply pins on M8: 17 straps, 1.60 um wide, pitch 21.60 um, first at y 5.080; expected 17; each spans the core
   PASS supply pins on M9: 33 straps, 1.60 um wide, pitch 21.60 um, first at x 5.080; expected 33; each spans the core

Signal pins lie on the sides and layers of the floorplan (M5 north and
south, M4 west). The abstract also carries the threshold implant layers
(LVTN to SLVTP) as obstructions, which a router ignores. Before commit
1fa72a2 the grid declared only M9 as pins, and the M8 straps were
obstructions.

Not done
--------

* The read-back times func only; shift is read through the hand-off SDC
  check above, not through the model.
* The hand-off SPEF is one extraction for every corner, as the kit's RC
  rules have one corner.
