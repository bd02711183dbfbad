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
     - The bound is on words leaving (at most 9, by an exhaustive search
       over the assembler's rules), so sync items start T + 1 to T + 10
       words apart: 5 to 14 at T = 4, 18 at T = 8.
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
