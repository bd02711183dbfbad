Crediton-VTE vector trace encoder
=================================

The vector trace encoder (VTE) takes retirement records and element
addresses from the four cores of one cluster, compresses them into one
stream per core, and keeps the words of those streams in a 64 KB circular
trace buffer. A drain streams the buffer to the cluster's mesh stop, and a
register ring configures the block and reads its status. The block is one
flat level, ``vte``, in ASAP7 with its 32 SRAM macros placed in that level.
Sixteen copies sit on the die, each between its cluster's cores (north) and
its mesh stop (south).

This document is the specification. Port and register tables, ring
packets and the outcome of requests that meet are in the VTE interface
notes.

Data flow
---------

Each core has a slice in the north band. A slice holds a trace skid, an
address skid, the mask coder, ``LANES`` address lanes with the stride
state, and the symbol merge. The merge hands one segment of whole items per
cycle to the word assembler of its core in the packer band. The assemblers
cut their core's bit stream into 256-bit words. The write scheduler gives
up to four finished words per cycle consecutive word numbers and carries
them across the crossbar to the bank registers. A falling-edge launch stage
drives the macro pins. The drain reads the oldest unread word from an idle
bank into an eight-word asynchronous FIFO, whose fab_clk side drives the
drain port.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - count
   * - trace skid, address skid
     - ``vte_skid``
     - 2 per core
   * - mask coder
     - ``vte_mask_coder``
     - 1 per core
   * - address lane
     - ``vte_addr_lane``
     - LANES per core
   * - slice, with stride state
     - ``vte_core_slice``
     - 1 per core
   * - symbol merge
     - ``vte_symbol_merge``
     - 1 per core
   * - word assembler
     - ``vte_word_assembler``
     - 1 per core
   * - write scheduler, crossbar, bank registers, launch stage
     - ``vte_packer``
     - 1
   * - trace buffer
     - ``vte_trace_buffer`` with 32 ``vte_sram``
     - 1
   * - drain and asynchronous FIFO
     - ``vte_drain``
     - 1
   * - ring node
     - ``vte_ring_node``
     - 1
   * - clock control, resets, gate enables
     - ``vte_clock_ctrl``
     - 1

Clock gates, clock muxes, synchronizers and SRAMs are used only through
``vte_clock_gate``, ``vte_clock_mux``, ``vte_sync`` and ``vte_sram``.

LANES is the top-level parameter of ``vte``. Its default, 2, is the value
built. A beat of up to eight addresses takes ceil(count / LANES) cycles,
since the stride state changes only at the end of a beat. Only LANES of 2
and 4 give one address per lane per cycle, so the first synthesis chose
between those two (see Size). At LANES = 2 a 64-element gather takes 32
cycles on each core.

Ingress
-------

Each core has a trace port and an address port, both valid/ready. A
transfer takes place at a rising core_clk edge at which valid and ready are
both high. Ready comes straight from a register. Each port has a skid of
two entries, so ready stays high while one entry is free and the slice is
clocked in the next cycle.

A trace record has a 64-bit tag (``tag``, the tag and PC offset), an 8-bit
vector length (``vlen``), a 64-bit predicate (``pred``) and an 8-bit type
(``type``). The number of active elements is n = vlen, except that a vlen
of 0 or above 64 gives n = 64. Only the low n bits of pred are active.

An address beat holds eight 48-bit addresses (``addr_data``, element i in
bits 48i+47 to 48i) and a count (``addr_count``) of valid elements, lowest
first. A count of 0 or above 8 is taken as 8. Address beats are
independent of records. A decoder associates them with records in order.

Item stream
-----------

Each core produces one bit stream of items. Fields are unsigned integers
written least significant bit first, and items follow each other with no
gap. Every item starts with a 2-bit tag.

.. list-table:: Tags
   :header-rows: 1

   * - tag
     - then
     - item
   * - 0
     -
     - pad: the rest of the word is padding
   * - 1
     -
     - record
   * - 2
     -
     - address item, the beat goes on in a later item
   * - 3
     - 1-bit field 0
     - address item that ends its beat
   * - 3
     - 1-bit field 1
     - sync item

Record item
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - tag = 1
     - 2
   * - tag and PC offset
     - 64
   * - vlen, as received
     - 8
   * - type
     - 8
   * - mask code
     - 2 + 6R or 1 + n

The mask code describes the n active predicate bits. Split them into R
runs of equal bits, starting at bit 0. The run-length code is a 1-bit 1,
the value of bit 0, and then R 6-bit fields, each holding a run length
minus one, in order from bit 0. The literal code is a 1-bit 0 and then the
n active bits, bit 0 first. The run-length code is sent when R <= 8 and
2 + 6R < 1 + n, and the literal otherwise. A decoder knows n from vlen, so
it stops reading run lengths once they add up to n.

A record item is 84 to 147 bits long. A full predicate (n = 64, one run)
gives 90.

Address item and stride rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is sent as ceil(count / LANES) address items, each of LANES elements
except the last, which takes the rest, one per cycle. Each item has its
tag, a field of log2(LANES) bits holding its element count minus one, and
then one symbol per element. The last item of the beat has tag 3 followed
by a 0 bit, and every other item tag 2.

Each core keeps a stride state: the last address L, the current stride C
and the previous stride P, all 48 bits and zero after reset and after each
sync item. For element i of a beat with addresses e_0 to e_{c-1}, the delta
is d_i = e_i - e_{i-1} modulo 2^48, with e_{-1} = L, taken as a signed
48-bit number. Every element of the beat is coded against the C and P that
held at the start of the beat:

.. list-table:: Symbols
   :header-rows: 1

   * - case
     - code
     - bits
   * - d_i = C
     - 0, 0
     - 2
   * - d_i = P, d_i != C
     - 0, 1
     - 2
   * - otherwise
     - 1, a 3-bit field k - 1, then k 7-bit groups of z, lowest first
     - 4 + 7k

Here z = (d << 1) xor (d >> 47) is the zigzag form of d on 48 bits, and k
is the number of 7-bit groups needed for z, at least 1 and at most 7.

At the end of the beat, in one cycle, L becomes e_{c-1}. The new stride is
S = d_{c-1}, the delta of the beat's last element. If S != C, then P takes
C and C takes S. Otherwise C and P are unchanged.

An address item is at most 3 + log2(LANES) + 53 LANES bits, which is 110
at LANES = 2 and 217 at LANES = 4.

Sync item
~~~~~~~~~

A sync item is tag 3, a 1 bit, a 12-bit count of the records that the core
has put into its stream before the sync item (modulo 4096), and a 12-bit
count of the address elements before it (modulo 4096), 27 bits in all. It
sets L, C and P to zero for every element that follows it.

Each core's stream starts with a sync item, sent right after reset, so a
core with no traffic writes one word that holds only its sync item. After
that a sync item follows once four or more of the core's words have been
written since the word in which its previous sync item started. A sync item
goes in only between beats, so the beat that follows it is coded from the
zero state. A sync item that falls due while the core is idle is sent at
once, so it can leave by age in a word of its own.
No more than 15 of a core's words lie between the words in which two of its
consecutive sync items start, so a sync item starts in at least one of any
16 consecutive words. No sync item is sent because of a loss (see Trace
buffer and loss).

Under any traffic, sync items start 5 to 14 words apart at LANES = 2 and
5 to 15 at LANES = 4 (ECO 1: sync item spacing, Change).

Segments
~~~~~~~~

In each cycle the symbol merge of a core joins, in this order, a sync item
if one is due, the address item of that cycle, and the record of that
cycle, each only if present. A segment is therefore at most
27 + 217 + 147 = 391 bits at LANES = 4 (284 at LANES = 2), and starts
with an item.

Words
-----

A word is 256 bits: a 16-bit header in bits 15 to 0 and 240 payload bits.
Payload bit i is word bit 16 + i. A core's stream fills the payload of its
words in order, from payload bit 0 up, and an item may continue in the
core's next word.

.. list-table:: Word header
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - core number
   * - 7:2
     - sequence number, the core's word count modulo 64, 0 for its first
       word after reset
   * - 15:8
     - offset: payload position (0 to 239) of the first item that starts in
       the word, 255 if no item other than padding starts, 254 for a loss
       marker

The assembler of a core writes a word as soon as it has 240 bits. A
partial word is written once its oldest bit has waited three cycles in the
assembler. Its unused payload bits are zero, which reads as a pad tag when
two or more bits remain. A decoder that reaches the end of a word inside an
item looks at the core's next word: if its offset is 0, the bits left over
were padding; otherwise the item continues at payload bit 0 of that word.

A loss marker is a word made by the drain, with core 0, sequence 0, offset
254 and a payload of zeros except for bits 31:0 (word bits 47:16), which
hold the number of words lost, saturating at 2^32 - 1 (0 after a FIFO
flush, where the count is not known). After a loss marker a decoder drops
each core's items up to and including its first sync item and restarts
from there.

Write scheduler and trace buffer
--------------------------------

Words are numbered in write order from 0 after a core_clk reset, modulo
2048. Word w is stored in bank w mod 8, row (w / 8) mod 256. In each bank,
macro m (0 to 3) holds word bits 64m + 63 to 64m. When several cores finish
a word in the same cycle, they take consecutive word numbers in core order,
core 0 first, and so fall into consecutive banks.

A word that leaves an assembler at edge k is in its bank register at edge
k, is driven to the macro pins by the falling-edge launch stage at k + 0.5,
and is written by the macros at edge k + 1.

Drain
-----

The drain keeps a read pointer. It reads the oldest unread word in the
launch slot of a cycle in which no write takes that word's bank, when the
FIFO has room for one more word counting reads in flight. Writes have
priority. In a cycle that overwrites unread words, the oldest surviving
word lies in a bank that no write of that cycle takes, so it can be read in
that cycle. After a loss, in that cycle or an earlier one not yet marked,
the read goes as a pair with the loss marker: the marker enters the FIFO
first and the word right after it, so no loss comes between them. A pair
needs room in the FIFO for two words and no read or marker issued in the
cycle before. The loss marker after a FIFO flush goes alone. The read data
goes from the macro outputs into the FIFO at the next edge. The FIFO is
written on core_clk and read on fab_clk with Gray-coded pointers through
two-stage synchronizers. Its fab_clk side presents the oldest FIFO word on
the drain port from a register, and holds drain_data and drain_valid until
drain_ready accepts it at a rising fab_clk edge. That output register holds
a ninth word besides the FIFO's eight, and RPTR counts it as read.

Trace buffer and loss
---------------------

The buffer holds 2048 words. Bit 0 of the CONTROL register selects the
mode.

* Wrap mode (0, the reset value). The writer never waits. When the words
  written in a cycle would overwrite unread words, the read pointer moves
  past them, the lost-word counter adds their number, and the drain
  presents a loss marker after the words it has already read. Words lost in
  consecutive cycles may be counted in one marker or in several, whose
  counts add up to the words lost unless a FIFO flush comes between them.
* Stop mode (1). Every port's ready is low while fewer than 128 words of
  the buffer are free (2048 minus write pointer plus read pointer), so that
  what the pipeline already holds always fits. Nothing is lost, and intake
  follows the drain.

A FIFO flush (after either core_clk or fab_clk reset) also loses the words
in the FIFO. The drain then presents a loss marker with a count of 0 as its
first word after the flush. A core_clk reset and a fab_clk reset close
together may give one such marker or two.

Halt
----

Bit 1 of CONTROL is halt. While it is set every ready on the core ports is
low. The slices and assemblers go on until they are empty, partial words
are written by age, and STATUS bit 0 (halted) rises once no record, address
or bit is held in any slice, assembler or bank register. Clearing halt
lets intake resume. The drain goes on streaming while halted.

Latency
-------

A record's latency is the number of core_clk cycles from the edge at which
it is accepted at its trace port to the edge at which the macros write the
last word that holds any of its bits. Without contention (no stall, other
ports idle) it is at most 10 cycles, against a limit of 12.

.. list-table:: Record pipeline
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - accepted into the trace skid
   * - 1
     - mask stage 1: run boundaries
   * - 2
     - mask stage 2: run lengths and code choice
   * - 3
     - record item formatted, with its length
   * - 4
     - segment in the merge register
   * - 5
     - segment in the assembler
   * - 6 to 8
     - word leaves when full (6) or by age (8), into the bank register
   * - 7 to 9
     - macros write the word

A debug halt therefore finds every accepted record in the buffer 12 cycles
after it was accepted.

Control ring
------------

The ring carries bytes from node to node through a register stage in each
node. Packets, their addressing and the register map are in the interface
notes. CONTROL lives on ring_clk and is copied to core_clk by a request and
acknowledge handshake with held data. A new copy starts after every write
to CONTROL, after a ring_clk reset, and whenever the core_clk side asks
for one after its own reset. Status is copied back in the other direction
continuously.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - sinks
   * - core_clk
     - 680 ps
     - north edge, centre
     - slices, packer, banks, FIFO write side
   * - fab_clk
     - 1000 ps
     - south edge, centre
     - FIFO read side, drain output stage
   * - ring_clk
     - 5000 ps
     - west edge
     - ring node
   * - scan_clk
     - 10000 ps
     - west edge
     - every flop in shift mode

The three functional clocks are asynchronous to each other. In mode
``func`` they run and ``scan_mode`` is 0. In mode ``shift`` ``scan_mode``
and ``scan_en`` are 1, a clock mux at the root of each functional tree
selects scan_clk, and every regional gate passes the clock through its test
enable.

Resets
------

Each domain has an active-low reset: ``core_rst_n``, ``fab_rst_n`` and
``ring_rst_n``. Each is synchronized on both edges in its own domain by
plain flip-flops and then drives synchronous resets, since no ASAP7 scan
flop has an asynchronous reset. On core_clk a third stage follows the
synchronizer: the port ready registers are cleared from the second stage
and the rest of the logic from the third, so ready falls one edge before
the logic behind it is reset. Every gate enable register resets to 1, so
all regional gates are open during a core_clk reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - core_rst_n
     - 16 core_clk cycles
   * - fab_rst_n
     - 16 fab_clk cycles
   * - ring_rst_n
     - 8 ring_clk cycles

At power-up all three resets are asserted together, and core_rst_n and
fab_rst_n are released no earlier than ring_rst_n. The core_clk side learns
its CONTROL copy from the ring node, so before the ring side has been reset
the copy handshake holds unknown values.

The core_clk figure covers three synchronizer edges, one edge for the gate
enables to reach 1, two gated edges in reset, and margin for the FIFO flush
request to reach fab_clk. The FIFO flush handshake itself completes after
release, while ready is still low.

* core_rst_n alone: every core port's ready is low from at most three
  core_clk edges after the reset is asserted until the CONTROL copy has
  arrived after release. The buffer is emptied (both pointers return to
  0), the FIFO is flushed, and the drain presents a loss marker next. A
  word that the fab_clk output stage already presents stays until
  drain_ready takes it, and words that the fab_clk side takes from the
  FIFO before the flush reaches it, up to four core_clk and three fab_clk
  cycles after core_rst_n falls, are still presented ahead of the loss
  marker. CONTROL keeps its value and is sent again; the status registers
  show the core_clk side's values after its reset.
* fab_rst_n alone: drain_valid is low from the third fab_clk edge after
  fab_rst_n falls. The FIFO is flushed on both sides through a handshake
  that the core_clk side serves with an ungated synchronizer, whatever the
  packer gate does. The fab_clk side keeps its read pointer until the
  core_clk side's acknowledge reaches it, so the core_clk side sees that
  pointer return to 0 only while its flush blocks the FIFO. The words in
  the FIFO and the output register are lost, and a loss marker is the
  first word afterwards. The core_clk side keeps encoding, and the buffer
  keeps all its words.
* ring_rst_n alone: at each ring_clk edge from the third after ring_rst_n
  falls to the second after it rises, ring_out_valid goes low and the byte
  sampled is dropped, so a ring master sends its first byte no earlier than
  the third ring_clk edge after release. The ring registers return to their
  reset values, and those values are sent to core_clk, so the core side
  follows the register (wrap mode, no halt).
* No port accepts a transfer while the logic behind it is in reset: core
  ports through ready, the drain through drain_valid, and the ring by
  dropping bytes.

Clock trunk and regional gates
------------------------------

core_clk enters at the north centre, passes its scan mux and a root buffer,
and runs south to the packer band, where a balanced east-west trunk ends at
13 regional gates: one at the foot of each core slice, one for the packer
at the centre, and one at the mouth of each bank column. The packer gate
serves the word assemblers, the scheduler, the bank registers, the launch
stage and the drain's core_clk side. A bank gate serves the clock pins of
its four macros. An ungated branch serves the gate enable registers, the
ready registers, the reset synchronizers and the ring crossings, under 15%
of core_clk flops.

Each gate's enable is one ungated register with no logic after it. The
gate latches the enable while the clock is low, so the register is loaded
at the edge before every rising edge that its sinks need.

* Slice gate: next cycle's port valids, any pipeline stage or skid entry
  that will hold data, and reset. The slice's ready registers are loaded
  from the same condition, so ready is never high in a cycle whose edge is
  gated off, and a sleeping slice accepts a transfer one cycle after valid
  rises.
* Packer gate: any merge register that will hold a segment, any assembler
  that holds bits, a halt that is flushing, the drain's work (unread words,
  reads in flight, a pending loss marker or FIFO flush), a fab_clk reset
  request, and reset.
* Bank gate: a read or write scheduled into that bank's register, loaded
  at the same edge, for the macros' next rising edge.

The target is 350 ps mean insertion at every core_clk sink, SRAM clock pins
included, inside 320 to 380 ps, with at most 60 ps of skew. fab_clk gets
its own tree in the south band, at most 380 ps and 60 ps of skew.

Scan
----

Sixteen chains, lengths equal within one flop, run from ``scan_in[15:0]``
to ``scan_out[15:0]``. Flops are swapped to scan flops after the
floorplan, and chains are stitched by location after a first global
placement. Falling-edge flops stand at the head of each chain, ahead of all
rising-edge flops. A lockup latch goes wherever a chain passes between
clock trees. No chain ends on a synchronizer's first stage. In the RTL the
scan outputs are tied low. Once the chains are stitched, each scan output
carries the last flop of its chain in mode func too, so its value there is
not specified, only that it is never unknown after reset.

Floorplan
---------

The bank array sets the width: eight columns, each two 16.72 um macros
with a channel between them. Utilization of 62% sets the height, so the
outline is close to 2:1. From north to south the bands are: core slices
(core 0 in the west), packer, bank array (2 x 2 macros per column, west
macros mirrored so all pins face the channel), and drain. ``cpuN_*`` pins
sit on the north edge above slice N with core_clk and core_rst_n between
slices 1 and 2, the drain and fab_clk pins on the south edge at the
centre, and the ring, scan and ring_clk pins on the west edge. Signals
route on M1 to M7, and M8 and M9 carry the supply grid, fed through M9
block pins. Static IR drop is held to 3% per rail with 1.5 mW for each
SRAM. LVT is the default flavour, and SLVT stays under 32% of cells.

The two macros of a column stand 1.2 um apart, since the lower macro's top
pins lie within 0.4 um of its edge and need room for the router.

The floorplan script sizes the core from the bank array's width and 62%
utilization of the scan netlist's cells, taps and macros. At release 1.0's
RTL (commit b74b315) the placed design measured 62.9% (cells and taps
17,165 um2, macros 22,472 um2, core 62,971 um2). The core is 350.19 x
179.82 um and the die 352.35 x 181.98 um, 64,121 um2, an aspect of 1.94.

Size
----

The planned size is 106,000 standard cells and the 32 macros. It replaces
the first estimate of about 80,000, which was made before synthesis. The
figure is the count of the first synthesis at LANES = 2 (105,870), which
was chosen over LANES = 4 (122,316) as the count nearer 80,000. Nothing was
padded or cut to reach it.

.. list-table:: Cells by unit at LANES = 2, first synthesis
   :header-rows: 1

   * - unit
     - cells
     - share
   * - slice (one of four)
     - 14,861
     - 14.0%
   * - word assembler (one of four)
     - 5,674 to 5,730
     - 5.4%
   * - packer
     - 14,787
     - 14.0%
   * - drain
     - 8,154
     - 7.7%
   * - ring node
     - 567
     - 0.5%
   * - clock control and top
     - 105
     - 0.1%
   * - total
     - 105,870
     - 100%

The estimate was low in three units. Each slice takes 14,861 cells where
the estimate allowed about 11,000, the drain's FIFO of eight 256-bit words
takes 8,154 cells, nearly all of them flops and the muxes that select them,
and each word assembler takes about 5,700. The block holds 20,552 flops,
each a cell of its own in ASAP7, and the estimate counted the registers of
these units short. The counts per unit are in the synthesis run record.
