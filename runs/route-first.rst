First routed layout and first full sign-off
===========================================

Run: the flow of commit 2c6b62a on the placement of commit 63c9a8e,
clock tree, global and detailed route, fill and GDS merge, then
``signoff run signoff/vte.toml`` in full (build/signoff-full1). Four
threads for the flow.

The router finished with 16 M4 spacing markers, one at the lower SRAM of
every bank column, where the upper macro butted on. The flow's own clock
report read core_clk at 244 to 329 ps with 85 ps of skew at SS. Sign-off
then showed why the clock figures could not be trusted:

.. code-block:: text

   ERROR rtl   ... ERROR: Cannot add cell `\clk_core_bank_10' because a signal
               with the same name was already created
   FAIL  parasitics  fail SS: 43 of 135673 loaded nets have no or partial parasitics
               (unrouted or open?): clk_core_bank_10, clk_core_bank_11, ...
   FAIL  slack  fail setup/func/SS: -0.049423 ns, u_packer.sram_addr[58]$_DFF_N_/QN to
               u_trace_buffer.g_bank[7].g_macro[0].u_sram.u_macro/addr_in[2]
               fail hold/shift/SS: -0.18175 ns, u_ring_node.status_seen_q$_DFF_P_/QN to
               u_ring_node.u_status_acknowledge_sync.meta$_DFF_P_/D
   FAIL  electrical  fail port_buffers: 3 ports meet logic with no buffer or pad between:
               core_clk, fab_clk, ring_clk
   FAIL  lvs   fail gds/cells: 282398 cells differ between the GDS and the database

Diagnosis and fixes:

* The clock tree script gave each inserted buffer's output net the buffer's
  own name. Sign-off could not read the netlist back, and the parasitic
  reader took wire nodes of those nets for pins of the cell, so 45 clock
  nets were timed with no wire. Nets are now named apart (commit 3f17a30).
* With the parasitics read, the clock is 15 to 40 ps slower than the
  placement estimate, not faster. The final stage now trims each region to
  350 ps at SS on the extracted layout.
* The lower macro's top pins lie within 0.4 um of its edge, under the upper
  macro. A 1.2 um gap between them removed all 16 router markers.
* The setup miss at the SRAM address pins came from the bank clocks
  arriving 74 ps ahead of the packer clock, which the balanced tree removes.
* Hold in shift mode, the clock port buffers and the GDS placement are open
  at the time of this record.

Checks that passed in this run: lock, design, bench, coverage, mutants,
size, placement, grid, macros, corners. Not judged on this layout, since
the netlist did not read back: rtl, structure, crossings, equiv, and the
gate-level runs on the final netlist.

.. list-table:: Before and after (slow corner, core_clk)
   :header-rows: 1

   * - figure
     - first layout (2c6b62a)
     - clean build of 3f17a30 (build/alt2)
   * - insertion, min to max
     - 244 to 329 ps (nets unread)
     - 332 to 367 ps
   * - skew
     - 85 ps
     - 35 ps
   * - router markers
     - 16
     - 0
   * - setup WNS after routing
     - -49 ps (sign-off)
     - -39.8 ps (flow, extracted)
   * - hold WNS, FF
     - -3 ps (sign-off)
     - +9.9 ps (flow, extracted)
