Third full sign-off
===================

Run: ``signoff run signoff/vte.toml -D build=build/alt3`` on the clean
build of the flow of commit 1e6487a (layout built with the constraints of
commit 0d4a27a, the routed ECO included), with the configuration and
constraints of commit 82f45fc. The first full run (route-first) could not
read its netlist back; the second (build/signoff-full2, layout of commit
3f17a30) was stopped once its layout was superseded.

.. list-table:: Checks that changed between the second and third runs
   :header-rows: 1

   * - check
     - second run
     - third run
   * - slack
     - setup -28.9 ps at SS in func; hold -289 ps in shift
     - setup met; hold -2.1 ps in shift at FF
   * - electrical
     - 3 clock ports without a buffer; 3 slews
     - ports buffered; 3 slews at SS (worst 0.510 ns)
   * - gatesim, power, ir
     - every run failed on the bench's scan_out check
     - pass; IR drop 0.46% per rail at 120 mW
   * - structure
     - 44 lockup latches unlisted
     - pass (latches allowed with their reason)
   * - crossings
     - 2,126 crossings unlisted
     - one item: a synchronizer first stage also feeds a lockup latch

.. code-block:: text

   OPEN  slack   fail hold/shift/FF: -0.002061 ns (at least 0), cpu2_addr_data[381] to
                 g_core[2].u_slice.u_addr_skid.entry[1][381]$_DFFE_PP_/D; 12 of 43195 endpoints miss
   OPEN  electrical  fail slew/func/SS: 3 pins over; worst load_slew33798/A 0.5098 ns (at most 0.32)
   OPEN  crossings   fail synchroniser/u_drain.core_acknowledge_q: ... stage 1 of 2
                 (u_drain.u_fab_request_sync.meta) must feed one flip-flop of its own clock and
                 nothing else, and feeds scan_lockup_1_3, u_drain.u_fab_request_sync.q
   PASS  ir      Percentage drop  : 0.46 %  (VDD and VSS)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, power, parasitics

Causes of what is left: the flow repairs hold in func only, so the shift
inputs keep a few picoseconds of hold miss; the slews sit on a long select
net of the core clock mux and on a repair buffer; the scan stitcher orders
a tree boundary right after one synchronizer's first stage. The shift
constraints read by this run also cut hold at the functional output ports,
which sign-off's early run then rejected; commit 36da42f keeps those checks,
so the next run will time them (an earlier layout read -171 ps there).

Not run here: the flow's own scan shift simulation and reset simulation on
this layout's netlist (both pass on earlier netlists, see the README).

After this run commit e5eba4f keeps synchronizer first stages off scan tree
boundaries. A clean build with it (build/alt5) passes sign-off's crossings
and structure checks (``--only crossings,structure``) and the scan shift
simulation on all 16 chains; the flow reads setup at SS -36 ps there, and
that layout has not had a full sign-off.
