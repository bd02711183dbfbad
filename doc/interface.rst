VTE interface notes
===================

These notes give what the encoder shows at its ports and registers. The
item stream, word format, buffer rules and reset behaviour are defined in
the specification (Crediton-VTE vector trace encoder), and are not
repeated here.

Ports
-----

All signals are active high unless the name ends in ``_n``. A valid/ready
transfer takes place at a rising edge of the port's clock at which both
are high.

.. list-table:: Core ports (N = 0 to 3), core_clk, north edge above slice N
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cpuN_trace_valid``
     - in
     - 1
     - a record is offered
   * - ``cpuN_trace_ready``
     - out
     - 1
     - the encoder takes a record at this edge; from a register
   * - ``cpuN_trace_tag``
     - in
     - 64
     - tag and PC offset
   * - ``cpuN_trace_vlen``
     - in
     - 8
     - vector length; 0 or above 64 means 64 active elements
   * - ``cpuN_trace_pred``
     - in
     - 64
     - predicate, bit i for element i
   * - ``cpuN_trace_type``
     - in
     - 8
     - record type, carried unchanged
   * - ``cpuN_addr_valid``
     - in
     - 1
     - an address beat is offered
   * - ``cpuN_addr_ready``
     - out
     - 1
     - the encoder takes a beat at this edge; from a register
   * - ``cpuN_addr_data``
     - in
     - 384
     - eight 48-bit element addresses, element i in bits 48i + 47 to 48i
   * - ``cpuN_addr_count``
     - in
     - 4
     - valid elements, lowest first; 0 or above 8 means 8

.. list-table:: Drain, fab_clk, south edge
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``drain_valid``
     - out
     - 1
     - a word is presented; stays high with stable data until taken
   * - ``drain_ready``
     - in
     - 1
     - the mesh stop takes the word at this edge
   * - ``drain_data``
     - out
     - 256
     - a buffer word or a loss marker

.. list-table:: Ring, ring_clk, west edge
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a byte arrives
   * - ``ring_in_data``
     - in
     - 8
     - the byte
   * - ``ring_out_valid``
     - out
     - 1
     - a byte leaves, one ring_clk cycle after it arrived
   * - ``ring_out_data``
     - out
     - 8
     - the byte, changed only as the packet rules say

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - 680 ps, north edge centre
   * - ``fab_clk``
     - in
     - 1000 ps, south edge centre
   * - ``ring_clk``
     - in
     - 5000 ps, west edge
   * - ``scan_clk``
     - in
     - 10 ns, shift mode only
   * - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - in
     - asynchronous, active low, one per domain
   * - ``scan_mode``
     - in
     - 1 in shift mode: scan_clk drives every tree and the regional gates
       pass the clock
   * - ``scan_en``
     - in
     - 1 while shifting
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - the 16 scan chains; scan_out is 0 in the RTL

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - core ports, inputs
     - 300 ps after the mean core_clk arrival at the port registers
   * - core ports, ready
     - 310 ps before the next mean arrival
   * - drain
     - 500 ps in and out against fab_clk
   * - ring
     - 2.2 ns in and out against ring_clk

Ring packets
------------

Every node forwards each byte from ``ring_in_*`` to ``ring_out_*`` one
ring_clk cycle later. A packet is three bytes, counted in valid bytes from
ring reset: header, address, data.

.. list-table:: Packet header
   :header-rows: 1

   * - bits
     - field
   * - 7:6
     - operation: 0 write, 1 read, 2 response, 3 reserved
   * - 5:0
     - hop count

A node that receives a write or read with hop count 0 executes it and
forwards the packet as a response (operation 2, hop count 0), whose data
byte is the register's value after the write, or the value read. A write
or read with a non-zero hop count is forwarded with the hop count one
lower. Responses and reserved packets are forwarded unchanged.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CONTROL
     - read/write
     - 0x00
     - bit 0 mode (0 wrap, 1 stop), bit 1 halt, bits 7:2 read as 0
   * - 0x01
     - STATUS
     - read
     - 0x00
     - bit 0 halted, bit 1 CONTROL copy applied on core_clk, bit 2 a word
       has been overwritten in wrap mode since core_clk reset (LOST is not
       0; FIFO flushes do not set it), bits 7:3 read as 0
   * - 0x02 to 0x05
     - LOST0 to LOST3
     - read
     - 0x00
     - words overwritten in wrap mode since core_clk reset, 32 bits
       saturating, LOST0 the low byte; words lost in a FIFO flush are not
       counted
   * - 0x06, 0x07
     - WPTR0, WPTR1
     - read
     - 0x00
     - write pointer, 11 bits, WPTR0 the low byte
   * - 0x08, 0x09
     - RPTR0, RPTR1
     - read
     - 0x00
     - read pointer, 11 bits, RPTR0 the low byte
   * - 0x0A
     - ID
     - read
     - 0x56
     - constant

Writes to read-only or unmapped addresses change nothing and are still
answered. Reads of unmapped addresses return 0. Status registers hold a
copy taken on core_clk and sent across continuously, so a read returns a
copy at most six ring_clk cycles and three core_clk cycles old. Each read
takes its byte from the copy current at that read, so bytes of LOST, WPTR
or RPTR read one after another can come from different copies.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - four cores finish a word in one cycle
     - all four are written in that cycle to consecutive word numbers in
       core order, core 0 lowest
   * - a drain read and writes to the same bank in one cycle
     - the writes go ahead; the read waits for a cycle in which its bank
       is not written (at most every other cycle at full rate)
   * - the writer reaches the oldest unread word while the drain reads it
     - a read already issued returns the old word, which is presented
       before the loss marker; in wrap mode the read pointer moves past
       every word that a write of this cycle overwrites
   * - halt set while records are in flight
     - every record and beat accepted before ready fell is encoded and
       written; halted rises only after they are in the buffer
   * - a CONTROL write during traffic
     - takes effect on core_clk at one cycle boundary when the copy
       arrives, at most three ring_clk cycles and six core_clk cycles after
       the ring_clk edge that takes the write's data byte; transfers before
       it follow the old setting
   * - stop mode with exactly 128 free words
     - ready stays high; it falls when fewer than 128 are free
   * - a record and a beat on one core in one cycle
     - both are accepted; in the segment of a cycle the order is sync
       item, address item, record. Whether the record comes before or
       after the first item of the beat taken with it is free, since a
       beat waits while an earlier beat of the core is still being sent.
       The order between a record and the beats of another cycle follows
       their pipelines and is free
   * - words of different cores
     - interleave in the buffer in write order; each decodes alone
