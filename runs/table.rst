Runs
====

One row per run that decided something. Times are at the slow corner in
mode func unless the row says otherwise. Records of each run are in this
folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, LANES = 4
     - b95b254
     - synthesis
     - -3 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 38,660
     - synth-lanes
   * - synthesis, LANES = 2
     - 53acff2
     - synthesis
     - -24 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 36,664
     - synth-lanes
   * - placement, no repair
     - 4386803
     - placement
     - -442
     - -143.9
     - not run
     - n/a
     - n/a
     - 38,660
     - place-repair
   * - placement with repair and scan
     - 63c9a8e
     - placement
     - -20.9
     - -0.13
     - not run
     - 0 (trial)
     - n/a
     - 39,628
     - place-repair
   * - first routed layout, first full sign-off
     - 2c6b62a
     - GDS, sign-off
     - -49 (sign-off)
     - -7.0 (sign-off)
     - -182 (shift), -3 (func, FF)
     - 0
     - 16
     - 39,628 (placed)
     - route-first
   * - clock balance on extraction, macro gap
     - 3f17a30
     - detailed route
     - -39.8
     - -1.67
     - +9.9 (FF)
     - 0
     - 0
     - not read
     - route-first
   * - routed ECO, clock port buffers
     - 1e6487a
     - ECO on the routed database
     - -8.3
     - n/a
     - +9.9 (FF); shift met after 82f45fc
     - 0
     - 0
     - not read
     - eco-shift
   * - third full sign-off
     - 1e6487a (flow), 82f45fc (constraints)
     - sign-off
     - met (sign-off)
     - 0
     - -2.1 (shift, FF)
     - 0
     - 0
     - not read
     - signoff-full3
   * - stitcher fix, crossings and structure only
     - e5eba4f
     - ECO, sign-off crossings and structure
     - -36 (flow)
     - n/a
     - +8.0 (FF, flow)
     - 0
     - 0
     - not read
     - signoff-full3
   * - sign-off of the stitcher-fix layout (build/alt5), slack and electrical
     - e5eba4f
     - sign-off --only
     - -30.6 (sign-off); -36.0 (flow)
     - n/a
     - -2.95 (shift, FF); -198 (shift, FF, flow fresh session)
     - 0
     - 0
     - not read
     - eco-modes
   * - clean build, repair price and margin in every stage (build/alt6)
     - flow of a5834b8 without the trim and padding
     - ECO
     - -2.9 (flow)
     - n/a
     - +3.6 (shift, FF)
     - 0
     - 0
     - 40,839
     - eco-modes
   * - ECO variants on the routed build/alt6 (build/ecoA, ecoB)
     - a5834b8 draft
     - ECO func step
     - -15.9, -3.0 (flow)
     - n/a
     - +7.7, +5.1 (FF)
     - 0
     - 0
     - not read
     - eco-modes
   * - clean build, SRAM clock pins at 360 ps (build/alt7)
     - a5834b8 draft
     - ECO
     - -52.6 after the shift step (flow)
     - n/a
     - +3.2 (shift, FF)
     - 0
     - 0
     - not read
     - eco-modes
   * - core-input hold padded in func (build/alt8)
     - a5834b8
     - ECO, sign-off slack and electrical
     - +6.0 (flow), +15.0 (sign-off)
     - 0
     - +3.1 (sign-off, all modes)
     - 0
     - 0
     - not read
     - eco-modes
   * - clean checkout, make signoff --record
     - 4e702da
     - full sign-off
     - +15.0 (sign-off), +6.0 (flow)
     - 0
     - +3.1 (sign-off, shift, FF)
     - 0
     - 0
     - 18,430 (cells, routed)
     - signoff-final
   * - insertion trimmed without derates, hold pad 10 ps (build/alt9)
     - ba40b51 draft
     - ECO, final checks
     - -54.3 after the shift step (flow)
     - n/a
     - +2.6 (shift, FF)
     - 0
     - 0
     - not read
     - clock-insertion
   * - insertion trimmed without derates, hold pad 15 ps (build/alt10)
     - ba40b51
     - ECO; sign-off slack, electrical, power, size, routing
     - +10.1 (flow), +5.1 (sign-off)
     - 0
     - +1.5 (sign-off, shift, FF)
     - 0
     - 0
     - not read
     - clock-insertion
   * - commit 4e702da rebuilt for comparison (SRAM read paths)
     - 4e702da
     - ECO (final.odb)
     - +20.6 on SRAM reads (router)
     - not read
     - not read
     - 0
     - not read
     - not read
     - sram-read-path
   * - clean checkout, make signoff --release
     - e1269a3
     - sign-off, stopped in the timing audit
     - +10.1 (flow), +5.1 (sign-off facts)
     - 0
     - +1.5 (sign-off facts, shift, FF)
     - 0
     - 0
     - not read
     - signoff-release
   * - clean checkout, make signoff --release, same layout
     - f564841
     - sign-off, stopped in the timing audit
     - +10.1 (flow), +5.1 (sign-off facts)
     - 0
     - +1.5 (sign-off facts, shift, FF)
     - 0
     - 0
     - not read
     - signoff-release
   * - clean checkout, make signoff --release: release 1.0
     - 64dfc67
     - full sign-off, SIGNOFF PASS
     - +10.1 (flow), +5.1 (sign-off)
     - 0
     - +1.5 (sign-off, shift, FF)
     - 0
     - 0
     - 18,352 (cells, routed)
     - signoff-release
   * - commit 4e702da rebuilt, timing audit rate only (stopped)
     - 4e702da
     - sign-off --only sdc, stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - signoff-release
   * - release layout rebuilt (equal byte for byte to 64dfc67's), sign-off --only slack --record
     - f81067a
     - sign-off slack, PASS
     - +5.1 (sign-off)
     - 0
     - +1.5 (sign-off, shift, FF)
     - not read
     - not read
     - not read
     - verification-checks
   * - ECO 1 on the release layout, sign-off --only (bench to timing audit) --record
     - a391192
     - ECO step and partial sign-off, PASS
     - +10.1 (flow), +5.1 (sign-off)
     - 0
     - +2.0 (sign-off, shift, FF)
     - 0
     - 0
     - 18,352 (cells, routed)
     - eco-sync
   * - release run of release 1.1 (ECO 1 on the rebuilt release layout), make signoff-eco1 --release
     - 3d0deaf
     - sign-off, SIGNOFF PASS
     - +10.1 (flow), +5.1 (sign-off)
     - 0
     - +2.0 (sign-off, shift, FF)
     - 0
     - 0
     - 18,352 (cells, routed)
     - signoff-release
   * - ECO 2 trial 2: drain memory clock buffers, repair timed on the router's own extraction, sign-off --only slack
     - 1505a33 (working tree)
     - ECO step and sign-off slack
     - +16.2 (flow), +5.8 (sign-off)
     - 0
     - +4.5 (sign-off, shift, FF)
     - 0
     - 0
     - not read
     - eco-timing
   * - ECO 2 trial 7: OpenROAD's extraction, hold cells at core input register pins, sign-off --only slack
     - 1505a33 (working tree)
     - ECO step and sign-off slack
     - +14.6 (flow, core inputs read 8 ps low), +19.5 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - not read
     - eco-timing
   * - ECO 2 trial 8: hold repair with a setup floor, sign-off --only slack
     - fe3b29d
     - ECO step and sign-off slack, PASS
     - +14.7 (flow, core inputs read 8 ps low), +22.6 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - not read
     - eco-timing
   * - ECO 2 trial 9: bank trim, drain buffers held under 376 ps, sign-off --only slack
     - fe3b29d (working tree)
     - ECO step and sign-off slack
     - +13.8 (flow, SRAM writes read 14 ps low), +19.5 (sign-off)
     - 0
     - +6.0 (sign-off, shift, FF)
     - 0
     - 0
     - not read
     - eco-timing
   * - ECO 2 trial 10, the final build: sign-off --only slack
     - 90ae3cd
     - ECO step and sign-off slack, PASS
     - +13.5 (flow), +22.2 (sign-off)
     - 0
     - +5.9 (sign-off, shift, FF)
     - 0
     - 0
     - not read
     - eco-timing
   * - ECO 2 record run, make signoff-eco2 --record, every check but the timing audit
     - 90ae3cd
     - sign-off PARTIAL, 25 passed
     - +13.5 (flow), +22.2 (sign-off)
     - 0
     - +5.9 (sign-off, shift, FF)
     - 0
     - 0
     - 18,790 (cells, routed)
     - eco-timing
   * - release run of ECO 2 (release 1.2 not made), make signoff-eco2 --release
     - 9004f4e
     - sign-off, SIGNOFF FAIL (record: four audit figures not recorded), 29 passed
     - +13.5 (flow), +22.2 (sign-off)
     - 0
     - +5.9 (sign-off, shift, FF)
     - 0
     - 0
     - 18,790 (cells, routed)
     - signoff-release
   * - ECO 2, record run of the timing audit alone, signoff --only sdc,clocks,constrained,exceptions --record, on the release run's build
     - e85d5c8 (checkout), 9004f4e (build)
     - sign-off PARTIAL, 4 passed, 4 figures recorded
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - signoff-release
   * - flow of the repaired RTL (make gds, then make flow-check, clock-report, check-floorplan; signoff --only slack,electrical)
     - a1f7ee6 (working tree, the RTL of that commit)
     - GDS
     - +9.9 (flow), +13.9 (sign-off)
     - 0
     - +3.7 (flow, shift, FF), +7.3 (sign-off, shift, FF)
     - 0
     - 0
     - 17,216 (cells and taps, placed)
     - rtl-repairs
   * - record run of the repaired RTL, make signoff --record, stopped in the timing audit
     - b1c6c09
     - sign-off, every ended check passed, no verdict, nothing recorded
     - +13.9 (sign-off)
     - 0
     - +7.3 (sign-off, shift, FF)
     - 0
     - 0
     - 17,216 (cells and taps, placed)
     - rtl-repairs
   * - record run of the repaired RTL, make signoff --record, fresh clone
     - 3cd365c
     - sign-off, SIGNOFF PASS, 28 passed, 16 figures recorded
     - +13.9 (sign-off), +9.9 (flow)
     - 0
     - +7.3 (sign-off, shift, FF), +3.7 (flow, shift, FF)
     - 0
     - 0
     - 17,216 (cells and taps, placed)
     - rtl-repairs
   * - release run of the layout of rtl/, make signoff --release, fresh clone, stopped in the timing audit of mode shift
     - 97f19d1
     - sign-off, every ended check passed, no verdict, release 2.0 not made
     - +13.9 (sign-off), +9.9 (flow)
     - 0
     - +7.3 (sign-off, shift, FF), +3.7 (flow, shift, FF)
     - 0
     - 0
     - 17,216 (cells and taps, placed)
     - signoff-release
   * - release run of the layout of rtl/, make signoff --release, fresh clone, stopped in the timing audit of mode shift
     - ef3dbff
     - sign-off, every ended check passed, no verdict, release 2.0 not made
     - +13.9 (sign-off), +9.9 (flow)
     - 0
     - +7.3 (sign-off, shift, FF), +3.7 (flow, shift, FF)
     - 0
     - 0
     - 17,216 (cells and taps, placed)
     - signoff-release
