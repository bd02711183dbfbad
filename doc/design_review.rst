Design review
=============

The first plan was reviewed against the hand-off requirements by working
concrete cases through it. A second reading of the plan added cases S1 to
S6. Each row gives the failing case, its severity, the change made, and the
test or run that covers it. The bench runs named here are those of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One record into an idle block: the packer gate closes with the
       record's bits in the accumulator, so the word is never written and
       a halt never completes.
     - high
     - The packer enable also holds while any assembler holds bits and
       while a halt is flushing.
     - bench runs latency and halt
   * - R2
     - Two beats {100, 116} and {132, 140} and one beat {100, 116, 132,
       140} gave streams that a decoder could not tell apart.
     - high
     - Every item starts with a tag, and every address item carries its
       element count and whether it ends its beat.
     - bench run gathers (beat counts 1 to 8), decoded by the model
   * - R3
     - After a wrap or a loss the oldest words hold deltas whose base was
       overwritten, and nothing in the drained stream marks the loss.
     - high
     - A sync item at least every 16 words of a core clears the stride
       state and carries record and element counts. The header carries a
       6-bit sequence number, and the drain inserts a loss marker.
     - bench runs wrap and reset_fab_ring
   * - R4
     - The 16-bit header could not hold core, payload count and offset.
     - medium
     - A pad tag ends a partial word. The header holds core, sequence and
       first-item offset. The literal symbol carries a 3-bit group count,
       so a worst-case four-lane item is 217 bits.
     - bench run gathers with maximum-length deltas
   * - R5
     - A LANES value chosen by cell count alone (3, 5 or 6) misses one
       address per lane per cycle.
     - high
     - LANES is 2 or 4, whichever is nearer 80,000 cells at the first
       synthesis.
     - bench workload figure addresses_per_lane_cycle
   * - R6
     - A bank gate loaded at the schedule edge could not give the
       falling-edge register of its bank the pulse it needed.
     - high
     - Bank registers and the launch stage sit behind the packer gate. A
       bank gate clocks only its four macros.
     - bench run latency on RTL and netlists
   * - R7
     - A core_clk reset with a slice asleep left that slice's state
       unreset, since its gate was closed.
     - high
     - Gate enable registers reset to 1, and the minimum reset length
       counts the gated edges.
     - bench runs reset_core and reset_sweep (gate-level runs from random starts in sign-off)
   * - R8
     - A rising-edge flop ahead of a falling-edge flop in a scan chain
       loses a bit.
     - high
     - Falling-edge flops head every chain. Lockup latches only between
       clock trees.
     - scan shift simulation (make scan-shift), passing on the placed netlist
   * - R9
     - 1,024 crossbar wires cross the centre line against 728 tracks in a
       20 um band.
     - high
     - The packer band grows to about 40 um and takes the symbol merges.
     - first global route (run record in runs/)
   * - R10
     - A half-cycle crossbar missed setup in LVT.
     - high
     - The crossbar is a full-cycle path into rising-edge bank registers,
       with a falling-edge launch stage at the macros.
     - placed timing at the slow corner (run record in runs/)
   * - R11
     - The bank array is wider than a 2:1 outline at 62%.
     - medium
     - The array sets the width and 62% utilization the height.
     - floorplan check in CI
   * - R12
     - The block's 3% drop budget ignores the chip grid above it.
     - not taken
     - The 3% per rail of the requirements is this partition's own share.
       Supply pins are placed at a regular pitch over the whole block.
     - sign-off drop check: 0.46% per rail
   * - S1
     - Wrap mode, one core: a loss of 64 words (or any multiple) leaves
       the 6-bit sequence numbers continuous, so the decoder applies
       deltas to a stale base.
     - high
     - The drain presents a loss marker (offset code 254) before the
       first word after any skip of the read pointer or FIFO flush. The
       decoder drops each core's items up to its next sync item.
     - bench run wrap (single-core loss of 64 words)
   * - S2
     - An asynchronously asserted reset reached synchronous-reset flops at
       an arbitrary time, so the skid could clear while ready stayed high.
     - high
     - Both edges of every reset are synchronized. Ready registers take
       the second synchronizer stage and the rest of the logic the third,
       so ready falls one edge before the logic is reset.
     - bench run reset_core (ready low within three edges, no record lost
       after acceptance)
   * - S3
     - A sync item sent after each loss landed about 2,048 words after the
       gap and, repeated every cycle, cut the gather rate.
     - high
     - No sync item is sent because of a loss. The periodic sync item and
       the loss marker serve the decoder.
     - bench runs wrap and workload
   * - S4
     - A fab_clk reset alone could not clear the FIFO's write side while
       the packer gate was closed.
     - high
     - The fab reset request passes an ungated synchronizer into the
       packer gate's enable and is held until the core side has cleared
       its pointers and acknowledged.
     - bench run reset_fab_ring (fab reset with the packer idle)
   * - S5
     - After a core_clk reset alone the core side ran in wrap mode while
       CONTROL read stop mode, and the opposite after a ring reset.
     - medium
     - CONTROL is sent again after either reset, and core ports keep
       ready low until the copy has arrived.
     - bench runs reset_core and reset_fab_ring (a core or ring reset at
       every edge of the copy of a stop write, checked at the ports with
       the buffer full behind a stalled drain; a fab reset at every edge
       of the CONTROL and status copies, which it must leave running)
   * - S6
     - A core_clk reset alone withdrew a word that the drain presented
       and the mesh stop had not taken.
     - medium
     - The fab_clk output stage keeps a presented word until drain_ready
       takes it. Only fab_rst_n clears it.
     - bench run reset_core with drain back-pressure

ECO 1
-----

The sync spacing ECO (doc/eco-sync.rst) changes the architecture's rule on
sync items, so its design went through the same review before the patch.
The review worked from the requirements, the plan, the ECO's design and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The design moved the bench's spacing bounds to 5 to 16 words, but
       only the RTL had a patch. The released bench fails the patched RTL
       in every run (latency: sync items 5 words apart, below its 9).
     - medium
     - eco/tb.patch moves the bench's bounds to 5 to 16 words.
     - the ECO's bench, all twelve runs
   * - E2
     - The latency bound of at most 10 edges with at most two stalls was
       false: a partial word that leaves by age drops the fill below 240,
       so stalls can come four edges apart (a traced case: 11 edges, 3
       stalls, distance 14).
     - medium
     - The bound is on words leaving (at most 9 at LANES = 2 and 10 at
       LANES = 4, by an exhaustive search over the assembler's rules), so
       sync items start T + 1 to T + 10 words apart at LANES = 2 (5 to 14
       at T = 4, 18 at T = 8) and up to T + 11 at LANES = 4 (15 at T = 4).
     - bench run gathers (saturated), ECO's bench
   * - E3
     - The cost was given as under 1% of the payload. Under sparse traffic
       a sync item often fills a word of its own, and one comes every 5
       words instead of every 9 (latency run: 76 words against 69).
     - low
     - Both costs are stated.
     - doc/eco-sync.rst, Change
   * - E4
     - The design named NOR3xp33 and NOR2xp33, which the flow bars; the
       script places NOR3x1 and NOR2x1.
     - low
     - The design names the cells the script places.
     - flow/eco_sync.tcl

Release 1.1
-----------

Release 1.0 listed three weaknesses in its verification. Working them as
concrete cases against the frozen RTL gave the cases below; each has a
check, and each check was seen to fail on a bad input in tests/cases
(runs/verification-checks.rst). V6 failed on the frozen RTL and is mended
by ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A drain that acknowledges the FIFO flush one clk_free edge after the
       request, before a gated edge has cleared the write pointer, passed
       every bench run: the fab side holds its reads until the handshake
       ends, so nothing at the ports shows the order.
     - medium
     - No change to the RTL, which keeps the order. A check bound in the
       drain asserts that the acknowledge comes only with the binary and
       Gray write pointers 0, a gated clear applied and no write since.
     - make bench-internal (drain flush order), all twelve runs;
       tests/cases/flush_early_ack.sh
   * - V2
     - A FIFO read after a flush could take a word written before it, if a
       read pointer were cleared on one side only.
     - medium
     - No change to the RTL. A check bound in the drain asserts that each
       read takes a slot written since the last clear, in write order.
     - make bench-internal (drain stale word); tests/cases/flush_stale_read.sh
   * - V3
     - The reset sweeps checked stop mode across a core reset but not
       wrap: a core side that came up in stop mode after CONTROL was
       written from stop back to wrap passed every run.
     - medium
     - No change to the RTL. The sweep resets the core at each core_clk
       edge of the CONTROL copy of wrap written after stop and overruns
       the buffer: intake never stops, LOST grows by the words
       overwritten, the loss marker counts them, STATUS bit 2 reads 1.
     - bench run reset_core; tests/cases/wrap_core_reset_stop.sh
   * - V4
     - No run set halt around a core reset, so a STATUS that lost the
       halted state, or intake that stayed closed after halt was cleared,
       went unseen.
     - medium
     - No change to the RTL. reset_core sets halt, resets the core,
       checks STATUS, clears halt and decodes records of the new epoch.
     - bench run reset_core (one reset offset); tests/cases/halt_*.sh
   * - V5
     - A mutant of the draw, g_core[3].u_assembler.acc_q[357] stuck at 0
       on the input that acc_kept takes while no word leaves, survived on
       a claim that no reachable state sets the bit.
     - low
     - No change to the RTL or the draw. The bound from the assembler's
       widths (fill at most 567, acc_q 0 at and above the fill, 0 above
       bit 239 while no word leaves) is asserted in every assembler; the
       mutant stays a survivor.
     - make bench-internal (assembler fill bound);
       tests/cases/assembler_bit_set.sh
   * - V6
     - Saturated 8-element gathers of the longest deltas with records of
       the longest mask code put consecutive sync items of a core up to 18
       words apart, over the architecture's one in every 16 words.
     - high
     - ECO 1 requests the sync item at 4 words (doc/eco-sync.rst): 5 to
       14 words apart under any traffic at LANES = 2, 5 to 15 at LANES = 4.
     - bench run gathers (saturated phase, sync histogram), on ECO 1's
       bench; on release 1.0 a listed miss

ECO 2
-----

The timing ECO (ECO 2: setup and hold margin) was reviewed once before its
final build, by working cases through its design against its trial of
round 7 (runs/eco-timing.rst), sign-off's timing of that trial and of
release 1.1, and the clock report of the trial at SS and FF. Each row names
the run that covers it; "record run" is the ECO's record run of its final
build (runs/eco-timing.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Round one's hold repair put a hold cell on the D pin of
       g_core[2].u_slice.g_lane[1].u_lane.groups_m1_q[0] (hold +5.75 ps,
       under the 6 ps margin) and took its setup from 32 to 19.5 ps in
       sign-off's reading, under the 20 ps target.
     - high
     - Hold repair keeps setup above a 25 ps floor (trial 8 on).
     - sign-off slack of trial 8 and the record run (its setup +31.9 ps)
   * - T2
     - 53 moved memory registers lay at 380.8 to 391.3 ps at SS, outside
       the insertion window, behind the three buffers with the most sinks
       (28, 14 and 11; 41.6 ps of delay on the largest).
     - high
     - A drain buffer drives at most twelve sinks and is sized up while a
       sink lies above 376 ps, in both rounds.
     - make clock-report on trial 9 and the record run (no sink outside
       320 to 380 ps)
   * - T3
     - Release 1.1's clock report was read with the router's parasitics.
       On sign-off's, 11 SRAM clock pins of release 1.1 sit at 380.4 to
       385.8 ps at SS.
     - medium
     - ECO 2 retrims the bank regions to 360 ps on sign-off's parasitics
       (2 to 4 flavour swaps each), and its clock report reads that
       extraction. Release 1.1 stays as released; the miss is listed.
     - make clock-report of the ECO 2 layout; README, Open
   * - T4
     - Every path that the drain move touches: read mux, write enables and
       pointers, scan-in from unmoved registers, lockup latches, own
       enable feedback, crossing to fab_clk, in func and shift.
     - none
     - Only the scan-in hold loses the move (14.7 to 6.7 ps at FF on the
       trial); hold repair pads it.
     - sign-off slack of the record run
   * - T5
     - A moved word launches up to 40 ps after the Gray pointer that
       qualifies it, and the crossing's max delay ignores clock latency.
     - low
     - Stated in the design: the worst word path takes 438 of 654 ps with
       it.
     - ECO 2 design, Changes
   * - T6
     - A core input hold cell costs 26 to 55 ps of setup at SS, more than
       the 40 ps reserve of the selection, so a cell could leave a pin under
       the setup target.
     - medium
     - Each pin is timed again after its cell goes in, and a cell that
       leaves it under 30 ps is taken out.
     - the ECO's log (cells taken out), sign-off slack of the record run
   * - T7
     - The shift-to-func hold offset of 11.75 ps was put down to where the
       skid entries sit; it is the same at every core input register, as
       scan_clk reaches all of them 70.09 ps after core_clk.
     - low
     - The design gives the measured cause (11.786 ps on the trial).
     - ECO 2 design, Core input hold in shift
   * - T8
     - The router reads the packer's writes into the SRAMs about 14 ps
       worse than sign-off (clock reconvergence credit of a falling launch
       and a rising capture), and its FF view of 240 RVT XOR2, XNOR2 and
       HAxp5 cells is passed by in two-corner sessions.
     - medium
     - Both are written in the design; sign-off judges every round.
     - sign-off slack of each judged trial
   * - T9
     - The mean core_clk arrival and sign-off's reference register for the
       port budgets move with the ECO (0.24 to 0.48 ps), so the hand-off
       SDC of release 1.1 does not fit the ECO 2 layout.
     - low
     - The hand-off SDC is written again from the ECO 2 layout and read
       back, in make signoff-eco2 (at commit 635922f, where CI also ran
       eco2-ci with handoff-sdc).
     - make handoff-sdc and make readback on the ECO 2 layout
   * - T10
     - The design's counts of endpoints were the router's, given as
       sign-off's (223, 15, 20 and 576 in sign-off against 250, 14, 22
       and 577).
     - low
     - The design gives sign-off's counts and says whose they are.
     - ECO 2 design, Where the margin goes

Release 1.1's RTL
-----------------

Testing release 1.1's RTL at its ports, at LANES = 2 and 4, against the
requirements, the specification and the interface notes gave the cases
below. Each is mended in rtl/ and laid out from RTL, and each has bench
runs that fail on release 1.1's RTL and pass on the repaired one
(runs/rtl-repairs.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A fab_clk reset lost the first buffer word after the FIFO's words
       whenever bit 3 of the FIFO's write pointer was 0: the cleared read
       pointer reached core_clk no later than the flush request, the FIFO
       showed room, and the packer issued a read that the flush dropped.
     - high
     - The fab_clk side clears its read pointer only while the core_clk
       side's request or acknowledge is seen, so the pointer reaches
       core_clk while the flush still blocks reads.
     - bench run reset_fab_ring (every FIFO write position); the drain
       check bounds a flush's skip to 9 words
   * - F2
     - In wrap mode with the buffer full a read could go only in a cycle
       without writes, and each loss raised another marker ahead of it:
       0.262 buffer words a cycle at 1.64 times the drain's rate.
     - high
     - The oldest surviving word is read in the cycle that overwrites,
       and a read after a loss goes as a pair with its marker. The exact
       counts stay, so each gap still takes a drain cycle for its marker:
       0.414 buffer words a cycle at 1.64 times, 0.609 at 1.08 times.
     - bench run wrap
   * - F3
     - The assembler stalled the slice whenever more than 240 bits would
       remain after a word left, so a partial word and a long segment
       stalled it: 7,992 of 8,000 addresses with records and strided beats
       at LANES 2, down to 0.973 address per lane per cycle at LANES 4.
     - high
     - The assembler keeps up to the longest segment less one bit (283 at
       LANES 2, 390 at LANES 4); sync items stay within the rule (5 to 14
       and 5 to 15 words apart).
     - bench run gathers (exact windows); make bench-lanes4; make
       sync-search
   * - F4
     - One pending row for ECO 2's shift hold let a negative shift hold
       pass on every layout, since the flow check keyed rows by their
       first word.
     - medium
     - Flow rows name their layout (flow_KEY/NAME) and excuse it alone;
       the layout of rtl/ passes shift hold (+3.7 ps at FF).
     - make flow-check; tests/cases/flow_row_other_layout.sh
   * - F5
     - A mutant of the draw on the repaired assembler, the slot number of
       the slot picker's last branch (slot 2 read as slot 0, core 0),
       survived: no item can start in the last slot, since an item starts
       at most 137 bits into its segment at LANES 2 (244 at 4) and a
       segment is taken at base_q of at most 283 (390), below 480 (720).
     - low
     - No change to the RTL or the draw. The item bound is asserted in
       every assembler; the mutant stays a survivor, like V5's.
     - make bench-internal (assembler item bound);
       tests/cases/assembler_item_slot.sh
