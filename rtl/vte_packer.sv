// Write scheduler, bank registers, launch stage and read issue of the trace buffer.
module vte_packer
  import vte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [3:0]              word_valid,
  input  logic [3:0][WORD_W-1:0]  word_data,

  output logic [7:0]              sram_ce,
  output logic [7:0]              sram_we,
  output logic [7:0][7:0]         sram_addr,
  output logic [7:0][WORD_W-1:0]  sram_wd,
  input  logic [7:0][WORD_W-1:0]  sram_rd,
  output logic [7:0]              bank_en_next,

  output logic                    fifo_wr_valid,
  output logic [WORD_W-1:0]       fifo_wr_data,
  input  logic [3:0]              fifo_free,
  input  logic                    fifo_flushing,
  input  logic                    fifo_flush_done,

  output logic                    space_low,
  output logic [10:0]             wptr,
  output logic [10:0]             rptr,
  output logic [31:0]             lost_count,
  output logic                    lost_seen,
  output logic                    bank_busy,
  output logic                    packer_busy_next
);

  localparam int PTR_W = $clog2(WORDS) + 1;
  localparam logic [15:0] MARKER_HEADER = {8'd254, 6'd0, 2'd0};

  // Pointers carry one wrap bit so that a full buffer differs from an empty one.
  logic [PTR_W-1:0]         wptr_q;
  logic [PTR_W-1:0]         rptr_q;
  logic [PTR_W-1:0]         wptr_d;
  logic [PTR_W-1:0]         rptr_d;
  logic [PTR_W-1:0]         free_q;      // free words, WORDS when empty
  logic [PTR_W-1:0]         free_d;
  logic [PTR_W:0]           free_after_writes;
  logic                     unread;
  logic                     space_low_d;
  logic [2:0]               write_count;
  logic [2:0]               lost_now;

  logic [3:0][1:0]          rank;        // lower-numbered cores with a word
  logic [7:0][3:0]          write_sel;
  logic [7:0]               bank_write;
  logic [7:0]               bank_read;
  logic [7:0][7:0]          write_row;

  logic [7:0]               bank_valid_d;
  logic [7:0][7:0]          bank_row_d;
  logic [7:0][WORD_W-1:0]   bank_data_d;
  logic [7:0]               bank_valid_q;
  logic [7:0]               bank_we_q;
  logic [7:0][7:0]          bank_row_q;
  logic [7:0][WORD_W-1:0]   bank_data_q;

  logic [2:0]               read_gap;
  logic [2:0]               in_flight;
  logic                     fifo_room;
  logic                     fifo_room2;
  logic                     flush_block;
  logic                     loss;
  logic                     gap;
  logic [PTR_W-1:0]         read_ptr;
  logic                     read_ready;
  logic                     read_issue;
  logic                     pair_issue;
  logic                     marker_issue;
  logic                     marker_sent;
  logic                     read_any;

  logic                     rd1_valid_q;
  logic                     rd1_pair_q;      // a loss marker goes to the FIFO ahead of this read
  logic                     rd1_marker_q;
  logic [2:0]               rd1_bank_q;
  logic [31:0]              rd1_count_q;
  logic                     rd2_valid_q;
  logic                     rd2_marker_q;
  logic [2:0]               rd2_bank_q;
  logic [31:0]              rd2_count_q;

  logic                     marker_pending_q;
  logic                     flush_marker_q;
  logic [31:0]              since_marker_q;
  logic [31:0]              since_marker_sum;
  logic [31:0]              marker_count;
  logic                     marker_pending_d;
  logic [31:0]              lost_q;
  logic                     lost_seen_q;
  logic                     space_low_q;

  // WRITE SCHEDULER
  // Core c takes bank wptr + rank[c], so each bank decodes its own offset
  // from wptr and compares it against the ranks, two levels deep.
  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(word_valid[0]);
    rank[2] = 2'(word_valid[0]) + 2'(word_valid[1]);
    rank[3] = 2'(word_valid[0]) + 2'(word_valid[1]) + 2'(word_valid[2]);
  end

  assign write_count = 3'(word_valid[0]) + 3'(word_valid[1]) + 3'(word_valid[2]) + 3'(word_valid[3]);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - wptr_q[2:0];
      for (int c = 0; c < 4; c++) begin
        write_sel[b][c] = word_valid[c] && (offset == {1'b0, rank[c]});
      end
      bank_write[b] = |write_sel[b];
      write_row[b] = wptr_q[10:3] + ((3'(b) < wptr_q[2:0]) ? 8'd1 : 8'd0);
    end
  end

  // CROSSBAR
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_data_d[b] = '0;
      for (int c = 0; c < 4; c++) begin
        bank_data_d[b] = bank_data_d[b] | (write_sel[b][c] ? word_data[c] : '0);
      end
    end
  end

  // BUFFER OCCUPANCY
  // Words that would overwrite unread ones push the read pointer instead.
  // Those words sit in the banks being written, so no read can hit them.
  // A free count is kept beside the pointers so that the loss and the space
  // flag come from a short subtraction.
  assign unread = free_q != PTR_W'(WORDS);
  assign lost_now = ((free_q[PTR_W-1:2] == '0) && (write_count > {1'b0, free_q[1:0]})) ? write_count - {1'b0, free_q[1:0]} : 3'd0;
  assign free_after_writes = {1'b0, free_q} - (PTR_W + 1)'(write_count);

  // READ ISSUE
  // Nothing issues in the cycle of fifo_flush_done either, so that the
  // zero-count marker is the first word after the flush.
  // A loss of this cycle leaves the oldest unread word at wptr_d, in a bank
  // that no write of this cycle takes, so it can be read at once. A read
  // after a loss, in this cycle or earlier, goes as a pair with the loss
  // marker: the marker enters the FIFO from the first read stage while the
  // second is empty, and the word follows it from the second, so that no
  // loss between the marker and the read can come between them.
  assign read_gap = rptr_q[2:0] - wptr_q[2:0];
  assign in_flight = 3'(rd1_valid_q) + 3'(rd1_pair_q) + 3'(rd2_valid_q);
  assign fifo_room = fifo_free > {1'b0, in_flight};
  assign fifo_room2 = fifo_free > {1'b0, in_flight} + 4'd1;
  assign flush_block = fifo_flushing || fifo_flush_done;
  assign loss = lost_now != 3'd0;
  assign gap = marker_pending_q || loss;
  assign read_ptr = loss ? wptr_d : rptr_q;
  assign read_ready = loss || (unread && (read_gap >= write_count));
  assign marker_issue = marker_pending_q && (flush_marker_q || !unread) && fifo_room && !flush_block;
  assign pair_issue = gap && !flush_marker_q && read_ready && fifo_room2 && !rd1_valid_q && !flush_block;
  assign read_issue = !gap && read_ready && fifo_room && !flush_block;
  assign marker_sent = marker_issue || pair_issue;
  assign read_any = read_issue || pair_issue;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = read_any && (read_ptr[2:0] == 3'(b));
      bank_valid_d[b] = bank_write[b] || bank_read[b];
      bank_row_d[b] = bank_write[b] ? write_row[b] : read_ptr[10:3];
    end
  end

  assign wptr_d = wptr_q + PTR_W'(write_count);
  assign rptr_d = rptr_q + PTR_W'(lost_now) + PTR_W'(read_any);
  assign free_d = loss ? PTR_W'(read_any) : PTR_W'(free_after_writes) + PTR_W'(read_any);

  // A loss leaves the buffer full, and the sign of free_after_writes says so.
  always_comb begin
    if (free_after_writes[PTR_W]) begin
      space_low_d = 1'b1;
    end else if (read_any) begin
      space_low_d = free_after_writes < (PTR_W + 1)'(STOP_FREE_WORDS - 1);
    end else begin
      space_low_d = free_after_writes < (PTR_W + 1)'(STOP_FREE_WORDS);
    end
  end

  // LOSS MARKER
  // Words lost in the cycle that issues a marker go into its count.
  // A marker after a FIFO flush carries 0, since that loss is not known.
  always_comb begin
    logic [32:0] sum;
    sum = {1'b0, since_marker_q} + 33'(lost_now);
    since_marker_sum = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  end

  assign marker_count = flush_marker_q ? 32'd0 : since_marker_sum;
  assign marker_pending_d = (marker_pending_q && !marker_sent) || fifo_flush_done || (loss && !marker_sent);

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid_q <= '0;
      bank_we_q    <= '0;
    end else begin
      bank_valid_q <= bank_valid_d;
      bank_we_q    <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_row_q  <= bank_row_d;
    bank_data_q <= bank_data_d;
  end

  // LAUNCH STAGE
  // Falling edge, so the macros see stable pins half a cycle either side of their edge.
  always_ff @(negedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      sram_ce <= bank_valid_q;
      sram_we <= bank_we_q;
    end
  end

  always_ff @(negedge clk) begin
    sram_addr <= bank_row_q;
    sram_wd   <= bank_data_q;
  end

  // READ PIPELINE
  // A flush drops every read in flight.
  always_ff @(posedge clk) begin
    if (rst || fifo_flushing) begin
      rd1_valid_q <= 1'b0;
      rd1_pair_q  <= 1'b0;
      rd2_valid_q <= 1'b0;
    end else begin
      rd1_valid_q <= read_any || marker_issue;
      rd1_pair_q  <= pair_issue;
      rd2_valid_q <= rd1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rd1_marker_q <= marker_issue;
    rd1_bank_q   <= read_ptr[2:0];
    rd1_count_q  <= marker_count;
    rd2_marker_q <= rd1_marker_q;
    rd2_bank_q   <= rd1_bank_q;
    rd2_count_q  <= rd1_count_q;
  end

  // The second stage is empty whenever the first holds a pair.
  assign fifo_wr_valid = (rd2_valid_q || rd1_pair_q) && !fifo_flushing;
  assign fifo_wr_data = (rd1_pair_q || rd2_marker_q)
                        ? {(WORD_W - 48)'(0), rd1_pair_q ? rd1_count_q : rd2_count_q, MARKER_HEADER}
                        : sram_rd[rd2_bank_q];

  // POINTERS AND COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      wptr_q           <= '0;
      rptr_q           <= '0;
      free_q           <= PTR_W'(WORDS);
      marker_pending_q <= 1'b0;
      flush_marker_q   <= 1'b0;
      since_marker_q   <= '0;
      lost_q           <= '0;
      lost_seen_q      <= 1'b0;
      space_low_q      <= 1'b0;
    end else begin
      wptr_q           <= wptr_d;
      rptr_q           <= rptr_d;
      free_q           <= free_d;
      marker_pending_q <= marker_pending_d;
      flush_marker_q   <= fifo_flush_done || (flush_marker_q && !marker_issue);
      since_marker_q   <= (marker_sent || fifo_flush_done) ? 32'd0 : since_marker_sum;
      if (lost_now != 3'd0) begin
        lost_q      <= (lost_q > 32'hFFFF_FFFF - 32'(lost_now)) ? 32'hFFFF_FFFF : lost_q + 32'(lost_now);
        lost_seen_q <= 1'b1;
      end
      space_low_q      <= space_low_d;
    end
  end

  // STATUS AND GATE ENABLES
  assign wptr = wptr_q[10:0];
  assign rptr = rptr_q[10:0];
  assign lost_count = lost_q;
  assign lost_seen = lost_seen_q;
  assign space_low = space_low_q;
  assign bank_busy = |(bank_valid_q & bank_we_q);
  assign bank_en_next = bank_valid_d;
  assign packer_busy_next = (free_d != PTR_W'(WORDS)) || (|bank_valid_d) || read_any || marker_issue || rd1_valid_q || rd1_pair_q
                            || marker_pending_d;

endmodule
