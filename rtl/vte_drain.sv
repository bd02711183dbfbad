// Eight-word asynchronous FIFO and fab_clk output stage of the drain.
module vte_drain
  import vte_pkg::*;
(
  // CORE_CLK SIDE
  input  logic              clk,             // packer gated clock
  input  logic              clk_free,
  input  logic              rst,

  input  logic              fifo_wr_valid,
  input  logic [WORD_W-1:0] fifo_wr_data,
  output logic [3:0]        fifo_free,
  output logic              fifo_flushing,
  output logic              fifo_flush_done,
  output logic              drain_en_next,

  // FAB_CLK SIDE
  input  logic              fab_clk,
  input  logic              fab_rst,

  output logic              drain_valid,
  output logic [WORD_W-1:0] drain_data,
  input  logic              drain_ready
);

  localparam int DEPTH = 8;
  localparam logic [3:0] DEPTH_WORDS = 4'd8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][WORD_W-1:0] memory;

  // FLUSH HANDSHAKE, CORE SIDE
  // Runs on the ungated clock. A core reset raises core_request, which the
  // fab side turns into its own request. The fab request is held until
  // core_acknowledge returns, and core_acknowledge rises only after the write
  // pointer has been cleared at a gated edge.
  logic fab_request_sync;
  logic core_request_q;
  logic core_acknowledge_q;
  logic write_clear_q;
  logic cleared_q;
  logic flushing_next;
  logic flushing_q;
  logic done_next;
  logic done_q;

  logic fab_request_q;

  vte_sync #(.WIDTH(1)) u_fab_request_sync (
    .clk(clk_free),
    .d(fab_request_q),
    .q(fab_request_sync)
  );

  always_ff @(posedge clk_free) begin
    if (rst) begin
      core_request_q <= 1'b1;
      core_acknowledge_q <= 1'b0;
    end else begin
      core_request_q <= core_request_q && !fab_request_sync;
      core_acknowledge_q <= fab_request_sync && !core_request_q
                            && (core_acknowledge_q || cleared_q);
    end
  end

  // The write pointer is held through a core reset and cleared only once
  // the fab side has stopped reading, so the fab side never compares its
  // read pointer with a write pointer that jumped back.
  always_ff @(posedge clk_free) begin
    write_clear_q <= fab_request_sync;
    cleared_q <= write_clear_q;
  end

  assign flushing_next = rst || core_request_q || fab_request_sync || core_acknowledge_q;
  assign done_next = flushing_q && !flushing_next;

  always_ff @(posedge clk_free) begin
    flushing_q <= flushing_next;
    done_q <= done_next;
  end

  assign fifo_flushing = flushing_q;
  assign fifo_flush_done = done_q;
  assign drain_en_next = flushing_next || done_next;

  // WRITE SIDE
  logic [3:0] write_pointer_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_gray_sync;
  logic [3:0] used;
  logic       write;

  vte_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(clk),
    .d(read_gray_q),
    .q(read_gray_sync)
  );

  assign used = write_pointer_q - from_gray(read_gray_sync);
  assign fifo_free = (used > DEPTH_WORDS) ? 4'd0 : DEPTH_WORDS - used;
  assign write = fifo_wr_valid && !flushing_q && (fifo_free != 4'd0);

  always_ff @(posedge clk) begin
    if (write_clear_q) begin
      write_pointer_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 4'd1;
      write_gray_q <= to_gray(write_pointer_q + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      memory[write_pointer_q[2:0]] <= fifo_wr_data;
    end
  end

  // FLUSH HANDSHAKE, FAB SIDE
  logic core_request_sync;
  logic core_acknowledge_sync;
  logic fab_hold;

  vte_sync #(.WIDTH(2)) u_core_handshake_sync (
    .clk(fab_clk),
    .d({core_request_q, core_acknowledge_q}),
    .q({core_request_sync, core_acknowledge_sync})
  );

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_request_q <= 1'b1;
    end else if (fab_request_q) begin
      fab_request_q <= !core_acknowledge_sync;
    end else begin
      fab_request_q <= core_request_sync && !core_acknowledge_sync;
    end
  end

  assign fab_hold = fab_rst || fab_request_q || core_request_sync || core_acknowledge_sync;

  // READ SIDE AND OUTPUT STAGE
  logic [3:0] read_pointer_q;
  logic [3:0] read_gray_q;
  logic [3:0] write_gray_sync;
  logic       output_free;
  logic       read;

  vte_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(fab_clk),
    .d(write_gray_q),
    .q(write_gray_sync)
  );

  assign output_free = !drain_valid || drain_ready;
  assign read = output_free && !fab_hold && (read_gray_q != write_gray_sync);

  // The read pointer is cleared only while the core side is known to be
  // flushing, with its request or acknowledge seen here, so that the cleared
  // pointer reaches core_clk no later than one edge after the end of the
  // request and so before the flush stops blocking reads and writes. On a
  // fab_clk reset alone the pointer holds its value until then, and no read
  // goes while fab_hold is high.
  logic read_clear;

  assign read_clear = fab_hold && (core_request_sync || core_acknowledge_sync);

  always_ff @(posedge fab_clk) begin
    if (read_clear) begin
      read_pointer_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (read) begin
      read_pointer_q <= read_pointer_q + 4'd1;
      read_gray_q <= to_gray(read_pointer_q + 4'd1);
    end
  end

  // A presented word stays through a flush and leaves only when taken or on
  // a fab_clk reset.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      drain_valid <= 1'b0;
    end else if (output_free) begin
      drain_valid <= read;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (read) begin
      drain_data <= memory[read_pointer_q[2:0]];
    end
  end

endmodule
