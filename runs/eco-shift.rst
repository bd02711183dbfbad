Routed ECO, clock port buffers and shift-mode hold
==================================================

Run: a clean chain of the flow (synthesis to clock report) in
build/alt3, flow of commit 1e6487a, constraints of commit 0d4a27a, four
threads. The ECO stage reads the routed database with its parasitics at
both corners, repairs slew, setup and hold once, places only new and
resized cells, reroutes them incrementally and extracts again.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before ECO
     - after ECO
   * - setup WNS, func, SS
     - -10.3 ps (TNS -23 ps)
     - -8.3 ps
   * - hold WNS, func, SS and FF
     - +26.7 and +10.0 ps
     - +26.7 and +9.9 ps
   * - setup WNS, func, FF
     - +92.5 ps
     - +86.8 ps
   * - hold WNS, shift, SS and FF
     - -261.8 and -181.8 ps
     - unchanged (not repaired)

Hold repair at global route now uses a 10 ps margin: 3,536 hold buffers
there against 18,196 at 20 ps, and the ECO added none. The clock report
after the ECO passes at both corners (SS mean 346.7 ps, skew 38.7 ps; FF
skew 36.0 ps).

A hold repair in shift mode inside the ECO met shift hold (+21.7 ps at SS,
296 buffers) but took setup in func from +2.0 to -244.7 ps, since that
repair cannot see func setup. It stays off by default. Reading the shift
paths showed why: every miss ended at the functional input of a crossing
(the first stage of a synchronizer, or a register that takes held data
across) or at a functional output port, where the ring, fab and core trees
meet on one scan_clk about 300 ps apart. In shift every scan flop takes its
scan input and the tester compares only scan_out, so commit 82f45fc drops
the hold check on exactly those pins, with the reason in constraints/
shift.sdc. On the ECO layout shift hold is then met (worst +0.8 ps at FF).

Open after this run: setup at SS (-8.3 ps after the ECO; one more round or
a small setup margin was not tried), and the sign-off electrical check of
the new clock port buffers.
