// DRAIN FIFO
// The shadow FIFO is updated from both clocks. Every block reads only values
// from before its edge, so the order of the blocks within one time step does
// not matter.
module vte_drain_checks (
  input logic       clk,
  input logic       clk_free,
  input logic       rst,
  input logic       fab_clk,
  input logic       fab_rst,
  input logic       fab_request_sync,
  input logic       write_clear_q,
  input logic       core_acknowledge_q,
  input logic [3:0] write_pointer_q,
  input logic [3:0] write_gray_q,
  input logic       write,
  input logic [3:0] read_pointer_q,
  input logic       read
);

  localparam int DEPTH = 8;

  bit core_reset_seen = 0;
  bit gated_reset_seen = 0;
  bit fab_reset_seen = 0;
  bit request_seen = 0;      // fab_request_sync at the previous clk_free edge
  bit acknowledge_seen = 0;
  bit pointer_clean = 0;     // a gated edge has cleared the write pointer, and no write followed
  bit flush_cleared = 0;     // that clear came in this request
  int acknowledges = 0;
  int early_acknowledges = 0;
  int clears = 0;
  int writes = 0;
  int reads = 0;
  int failures = 0;

  // SHADOW FIFO
  int slot_clear [DEPTH] = '{default: -1};  // clear edges before the slot's write, -1 for never written
  int slot_index [DEPTH] = '{default: 0};   // write number since that clear
  bit slot_unread [DEPTH] = '{default: 0};
  int clear_count = 0;
  int write_index = 0;
  int read_index = 0;

  function automatic void report(string text);
    failures++;
    if (failures <= 20) $error("%s", text);
  endfunction

  // FLUSH ORDER
  // The acknowledge may be high only while both write pointers hold 0 and a
  // gated edge has applied the clear with no FIFO write since. When the fab
  // request drops for a single cycle and rises again, the acknowledge rises on
  // the clear of the previous request, before a gated edge has seen the new
  // one; those acknowledges are counted, not failed, as nothing was written.
  always @(posedge clk_free) begin
    if (fab_request_sync === 1'b1 && !request_seen) flush_cleared = 0;
    request_seen = fab_request_sync === 1'b1;
    if (core_reset_seen && core_acknowledge_q === 1'b1) begin
      if (!acknowledge_seen) begin
        acknowledges++;
        if (!flush_cleared) early_acknowledges++;
      end
      if (write_pointer_q !== 4'd0 || write_gray_q !== 4'd0 || !pointer_clean)
        report($sformatf("drain flush order: acknowledge high with write pointer %b, Gray %b, %s", write_pointer_q,
                         write_gray_q, pointer_clean ? "cleared at a gated edge" : "no gated clear since the last write"));
    end
    acknowledge_seen = core_acknowledge_q === 1'b1;
    if (rst === 1'b1) core_reset_seen = 1;
  end

  // WRITE SIDE
  always @(posedge clk) begin
    int slot;
    if (gated_reset_seen) begin
      if ($isunknown(write)) report("drain stale word: FIFO write enable unknown");
      if (write === 1'b1) begin
        writes++;
        pointer_clean = 0;
        if (write_clear_q === 1'b1 || core_acknowledge_q === 1'b1)
          report($sformatf("drain flush order: FIFO write to slot %0d between the clear (%b) and the fall of the acknowledge (%b)",
                           write_pointer_q[2:0], write_clear_q, core_acknowledge_q));
        if ($isunknown(write_pointer_q)) begin
          report($sformatf("drain stale word: FIFO write with write pointer %b", write_pointer_q));
        end else begin
          slot = write_pointer_q[2:0];
          if (slot_unread[slot] && slot_clear[slot] == clear_count)
            report($sformatf("drain stale word: write %0d overwrites unread word %0d in slot %0d", write_index,
                             slot_index[slot], slot));
          slot_clear[slot] = clear_count;
          slot_index[slot] = write_index;
          slot_unread[slot] = 1;
          write_index++;
        end
      end
    end

    // A write at a clear edge is lost with the pointer, so the clear comes after it.
    if (write_clear_q === 1'b1) begin
      if (!flush_cleared) clears++;
      flush_cleared = 1;
      pointer_clean = 1;
      clear_count++;
      write_index = 0;
      read_index = 0;
    end
    if (rst === 1'b1) gated_reset_seen = 1;
  end

  // READ SIDE
  always @(posedge fab_clk) begin
    int slot;
    if (core_reset_seen && fab_reset_seen && read === 1'b1) begin
      reads++;
      if ($isunknown(read_pointer_q)) begin
        report($sformatf("drain stale word: FIFO read with read pointer %b", read_pointer_q));
      end else begin
        slot = read_pointer_q[2:0];
        if (slot_clear[slot] < 0)
          report($sformatf("drain stale word: read %0d takes slot %0d, never written", read_index, slot));
        else if (slot_clear[slot] != clear_count)
          report($sformatf("drain stale word: read %0d takes slot %0d, written before the last FIFO clear", read_index,
                           slot));
        else if (!slot_unread[slot])
          report($sformatf("drain stale word: read %0d takes slot %0d again, word %0d was read before", read_index, slot,
                           slot_index[slot]));
        else if (slot_index[slot] != read_index)
          report($sformatf("drain stale word: read %0d takes word %0d from slot %0d", read_index, slot_index[slot],
                           slot));
        slot_unread[slot] = 0;
        read_index++;
      end
    end
    if (fab_rst === 1'b1) fab_reset_seen = 1;
  end

  final
    $display("CHECKS drain: %0d acknowledges, %0d on an earlier clear, %0d clears, %0d writes, %0d reads checked, %0d failures",
             acknowledges, early_acknowledges, clears, writes, reads, failures);

endmodule

// WORD ASSEMBLER
// Fill bound. A segment is at most SEGMENT_MAX bits (sync item, address item,
// record: 27 + 110 + 147 = 284 at the built LANES of 2, 391 at 4). It is
// taken only while stall_q is low, that is when the fill of the edge before
// was at most PAYLOAD_W + KEEP_MAX, so base_q is then at most KEEP_MAX
// (SEGMENT_MAX - 1) once that word has left, and fill_q never exceeds
// KEEP_MAX + SEGMENT_MAX, the width of acc_q. While stalled nothing is taken
// and the fill only falls. Every bit of acc_q at or above fill_q stays 0,
// since a segment is zero above seg_len. Bit 357 is set whenever fill_q is
// 358 or more and the segment has a 1 there. A fill of 240 or more always
// sends a word, so word_valid_q is then high, and the unshifted input of the
// acc_kept mux (word_valid_q low) never carries a 1 above bit 239.
// Item bound. An item starts at most SYNC_W + HEAD_W + LANES * LANE_SYM_MAX_W
// bits into its segment (the record after the sync and address items: 137 at
// LANES 2, 244 at 4), and a segment is taken at base_q of at most KEEP_MAX,
// so no item starts at or above 420 (LANES 2) or 634 (LANES 4), below the
// last slot's first bit (480, 720). The slot picker's branch for the last
// slot is never taken, which a mutant of the draw that changes only that
// branch's slot number cannot show at the ports.
module vte_assembler_checks
  import vte_pkg::*;
#(
  parameter int CORE = 0,
  parameter int LANES = 2,       // the value built
  parameter int WATCH_BIT = 357,
  parameter int SEGMENT_MAX = SYNC_W + 3 + $clog2(LANES) + LANES * LANE_SYM_MAX_W + RECORD_MAX_W,
  parameter int KEEP_MAX = SEGMENT_MAX - 1,
  parameter int ACC_W = KEEP_MAX + SEGMENT_MAX
) (
  input logic                        clk,
  input logic                        rst,
  input logic                        take,
  input logic [8:0]                  seg_len,
  input logic [8:0]                  seg_start1,
  input logic [8:0]                  seg_start2,
  input logic [ACC_W-1:0]            acc_q,
  input logic [9:0]                  fill_q,
  input logic [9:0]                  base_q,
  input logic                        word_valid_q,
  input logic [8:0]                  shift_q
);

  localparam int FILL_MAX = KEEP_MAX + SEGMENT_MAX;
  localparam int SLOTS = (ACC_W + PAYLOAD_W - 1) / PAYLOAD_W;
  localparam int LAST_SLOT_BIT = (SLOTS - 1) * PAYLOAD_W;

  bit reset_seen = 0;
  longint edges = 0;
  longint segments = 0;
  longint watch_edges = 0;
  longint watch_unshifted = 0;   // edges with the watched bit set and no word leaving
  int fill_highest = 0;
  int failures = 0;
  logic [ACC_W-1:0] ones = '0;

  function automatic void report(string text);
    failures++;
    if (failures <= 20) $error("assembler %0d: %s", CORE, text);
  endfunction

  always @(posedge clk) begin
    if (reset_seen) begin
      edges++;
      if ($isunknown(fill_q) || $isunknown(acc_q)) begin
        report($sformatf("fill bound: fill_q %b, acc_q has unknown bits", fill_q));
      end else begin
        if (fill_q > FILL_MAX) report($sformatf("fill bound: fill_q %0d above %0d", fill_q, FILL_MAX));
        if ((acc_q >> FILL_MAX) != '0) report($sformatf("fill bound: acc_q holds a 1 above bit %0d", FILL_MAX - 1));
        if ((acc_q >> fill_q) != '0) report($sformatf("fill bound: acc_q holds a 1 at or above fill_q %0d", fill_q));
        if (word_valid_q === 1'b0 && (fill_q >= PAYLOAD_W || (acc_q >> PAYLOAD_W) != '0))
          report($sformatf("fill bound: no word leaves at fill_q %0d, acc_q above bit %0d is %0s (bit %0d %b)", fill_q,
                           PAYLOAD_W - 1, (acc_q >> PAYLOAD_W) != '0 ? "not zero" : "zero", WATCH_BIT,
                           acc_q[WATCH_BIT]));
        if (int'(fill_q) > fill_highest) fill_highest = fill_q;
        ones |= acc_q;
        if (acc_q[WATCH_BIT]) watch_edges++;
        if (acc_q[WATCH_BIT] && word_valid_q !== 1'b1) watch_unshifted++;
      end
      if (take === 1'b1) begin
        segments++;
        if (seg_len > SEGMENT_MAX) report($sformatf("fill bound: segment of %0d bits taken", seg_len));
        if (base_q > KEEP_MAX || {1'b0, shift_q} !== base_q)
          report($sformatf("fill bound: segment taken at base_q %0d with shift_q %0d", base_q, shift_q));
        if (int'(base_q) >= LAST_SLOT_BIT
            || (seg_start1 != 9'h1FF && int'(base_q) + int'(seg_start1) >= LAST_SLOT_BIT)
            || (seg_start2 != 9'h1FF && int'(base_q) + int'(seg_start2) >= LAST_SLOT_BIT))
          report($sformatf("item bound: an item starts in the last slot (base_q %0d, starts %0d and %0d)", base_q,
                           seg_start1, seg_start2));
      end
    end
    if (rst === 1'b1) reset_seen = 1;
  end

  final begin
    int highest;
    highest = -1;
    for (int i = 0; i < ACC_W; i++) if (ones[i]) highest = i;
    $display("CHECKS assembler %0d: %0d edges, %0d segments, highest fill %0d, highest set bit %0d, bit %0d set at %0d edges, %0d with no word leaving, %0d failures",
             CORE, edges, segments, fill_highest, highest, WATCH_BIT, watch_edges, watch_unshifted, failures);
  end

endmodule

// BINDS
// Only make bench-internal takes this file, on the RTL. The sign-off's bench
// check counts a bind as reaching inside the design, so its RTL, gate-level
// and mutant runs leave these checks out, and a flat netlist has no drain or
// assembler module to bind to.
bind vte_drain vte_drain_checks u_drain_checks (
  .clk                (clk),
  .clk_free           (clk_free),
  .rst                (rst),
  .fab_clk            (fab_clk),
  .fab_rst            (fab_rst),
  .fab_request_sync   (fab_request_sync),
  .write_clear_q      (write_clear_q),
  .core_acknowledge_q (core_acknowledge_q),
  .write_pointer_q    (write_pointer_q),
  .write_gray_q       (write_gray_q),
  .write              (write),
  .read_pointer_q     (read_pointer_q),
  .read               (read)
);

bind vte_word_assembler vte_assembler_checks #(.CORE(CORE), .LANES(LANES)) u_assembler_checks (
  .clk          (clk),
  .rst          (rst),
  .take         (take),
  .seg_len      (seg_len),
  .seg_start1   (seg_start1),
  .seg_start2   (seg_start2),
  .acc_q        (acc_q),
  .fill_q       (fill_q),
  .base_q       (base_q),
  .word_valid_q (word_valid_q),
  .shift_q      (shift_q)
);
