// Top level of the vector trace encoder.
module vte
  import vte_pkg::*;
#(
  parameter int LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         ring_rst_n,

  // CORE PORTS
  input  logic         cpu0_trace_valid,
  output logic         cpu0_trace_ready,
  input  logic [63:0]  cpu0_trace_tag,
  input  logic [7:0]   cpu0_trace_vlen,
  input  logic [63:0]  cpu0_trace_pred,
  input  logic [7:0]   cpu0_trace_type,
  input  logic         cpu0_addr_valid,
  output logic         cpu0_addr_ready,
  input  logic [383:0] cpu0_addr_data,
  input  logic [3:0]   cpu0_addr_count,

  input  logic         cpu1_trace_valid,
  output logic         cpu1_trace_ready,
  input  logic [63:0]  cpu1_trace_tag,
  input  logic [7:0]   cpu1_trace_vlen,
  input  logic [63:0]  cpu1_trace_pred,
  input  logic [7:0]   cpu1_trace_type,
  input  logic         cpu1_addr_valid,
  output logic         cpu1_addr_ready,
  input  logic [383:0] cpu1_addr_data,
  input  logic [3:0]   cpu1_addr_count,

  input  logic         cpu2_trace_valid,
  output logic         cpu2_trace_ready,
  input  logic [63:0]  cpu2_trace_tag,
  input  logic [7:0]   cpu2_trace_vlen,
  input  logic [63:0]  cpu2_trace_pred,
  input  logic [7:0]   cpu2_trace_type,
  input  logic         cpu2_addr_valid,
  output logic         cpu2_addr_ready,
  input  logic [383:0] cpu2_addr_data,
  input  logic [3:0]   cpu2_addr_count,

  input  logic         cpu3_trace_valid,
  output logic         cpu3_trace_ready,
  input  logic [63:0]  cpu3_trace_tag,
  input  logic [7:0]   cpu3_trace_vlen,
  input  logic [63:0]  cpu3_trace_pred,
  input  logic [7:0]   cpu3_trace_type,
  input  logic         cpu3_addr_valid,
  output logic         cpu3_addr_ready,
  input  logic [383:0] cpu3_addr_data,
  input  logic [3:0]   cpu3_addr_count,

  // DRAIN
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,

  // RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CORES = 4;
  localparam int BANKS = 8;

  // CORE PORT ARRAYS
  logic [CORES-1:0]             trace_valid;
  logic [CORES-1:0]             trace_ready;
  logic [CORES-1:0][63:0]       trace_tag;
  logic [CORES-1:0][7:0]        trace_vlen;
  logic [CORES-1:0][63:0]       trace_pred;
  logic [CORES-1:0][7:0]        trace_type;
  logic [CORES-1:0]             addr_valid;
  logic [CORES-1:0]             addr_ready;
  logic [CORES-1:0][383:0]      addr_data;
  logic [CORES-1:0][3:0]        addr_count;

  assign trace_valid[0] = cpu0_trace_valid;
  assign trace_tag[0] = cpu0_trace_tag;
  assign trace_vlen[0] = cpu0_trace_vlen;
  assign trace_pred[0] = cpu0_trace_pred;
  assign trace_type[0] = cpu0_trace_type;
  assign addr_valid[0] = cpu0_addr_valid;
  assign addr_data[0] = cpu0_addr_data;
  assign addr_count[0] = cpu0_addr_count;
  assign cpu0_trace_ready = trace_ready[0];
  assign cpu0_addr_ready = addr_ready[0];

  assign trace_valid[1] = cpu1_trace_valid;
  assign trace_tag[1] = cpu1_trace_tag;
  assign trace_vlen[1] = cpu1_trace_vlen;
  assign trace_pred[1] = cpu1_trace_pred;
  assign trace_type[1] = cpu1_trace_type;
  assign addr_valid[1] = cpu1_addr_valid;
  assign addr_data[1] = cpu1_addr_data;
  assign addr_count[1] = cpu1_addr_count;
  assign cpu1_trace_ready = trace_ready[1];
  assign cpu1_addr_ready = addr_ready[1];

  assign trace_valid[2] = cpu2_trace_valid;
  assign trace_tag[2] = cpu2_trace_tag;
  assign trace_vlen[2] = cpu2_trace_vlen;
  assign trace_pred[2] = cpu2_trace_pred;
  assign trace_type[2] = cpu2_trace_type;
  assign addr_valid[2] = cpu2_addr_valid;
  assign addr_data[2] = cpu2_addr_data;
  assign addr_count[2] = cpu2_addr_count;
  assign cpu2_trace_ready = trace_ready[2];
  assign cpu2_addr_ready = addr_ready[2];

  assign trace_valid[3] = cpu3_trace_valid;
  assign trace_tag[3] = cpu3_trace_tag;
  assign trace_vlen[3] = cpu3_trace_vlen;
  assign trace_pred[3] = cpu3_trace_pred;
  assign trace_type[3] = cpu3_trace_type;
  assign addr_valid[3] = cpu3_addr_valid;
  assign addr_data[3] = cpu3_addr_data;
  assign addr_count[3] = cpu3_addr_count;
  assign cpu3_trace_ready = trace_ready[3];
  assign cpu3_addr_ready = addr_ready[3];

  // CLOCKS AND RESETS
  logic                         core_clk_free;
  logic [CORES-1:0]             slice_clk;
  logic                         packer_clk;
  logic [BANKS-1:0]             bank_clk;
  logic                         fab_clk_root;
  logic                         ring_clk_root;
  logic                         core_rst_early;
  logic                         core_rst;
  logic                         fab_rst;
  logic                         ring_rst;

  logic [CORES-1:0]             slice_en_next;
  logic                         packer_en_next;
  logic [BANKS-1:0]             bank_en_next;

  vte_clock_ctrl #(
    .SLICES(CORES),
    .BANKS(BANKS)
  ) u_clock_ctrl (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_en_next(slice_en_next),
    .packer_en_next(packer_en_next),
    .bank_en_next(bank_en_next),
    .core_clk_free(core_clk_free),
    .slice_clk(slice_clk),
    .packer_clk(packer_clk),
    .bank_clk(bank_clk),
    .fab_clk_root(fab_clk_root),
    .ring_clk_root(ring_clk_root),
    .core_rst_early(core_rst_early),
    .core_rst(core_rst),
    .fab_rst(fab_rst),
    .ring_rst(ring_rst)
  );

  // CONFIGURATION
  logic                         cfg_valid;
  logic                         cfg_stop;
  logic                         cfg_halt;
  logic                         space_low;
  logic                         intake_en;

  assign intake_en = cfg_valid && !cfg_halt && !(cfg_stop && space_low);

  // SLICES AND ASSEMBLERS
  logic [CORES-1:0]             seg_valid;
  logic [CORES-1:0][SEG_W-1:0]  seg_data;
  logic [CORES-1:0][8:0]        seg_len;
  logic [CORES-1:0][8:0]        seg_start1;
  logic [CORES-1:0][8:0]        seg_start2;
  logic [CORES-1:0]             seg_sync;
  logic [CORES-1:0]             seg_stall;
  logic [CORES-1:0]             sync_request;
  logic [CORES-1:0]             seg_valid_next;
  logic [CORES-1:0]             slice_busy;

  logic [CORES-1:0]             word_valid;
  logic [CORES-1:0][WORD_W-1:0] word_data;
  logic [CORES-1:0]             assembler_busy;
  logic [CORES-1:0]             assembler_en_next;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    vte_core_slice #(
      .CORE(c),
      .LANES(LANES)
    ) u_slice (
      .clk(slice_clk[c]),
      .clk_free(core_clk_free),
      .rst(core_rst),
      .rst_early(core_rst_early),
      .intake_en(intake_en),
      .trace_valid(trace_valid[c]),
      .trace_tag(trace_tag[c]),
      .trace_vlen(trace_vlen[c]),
      .trace_pred(trace_pred[c]),
      .trace_type(trace_type[c]),
      .trace_ready(trace_ready[c]),
      .addr_valid(addr_valid[c]),
      .addr_data(addr_data[c]),
      .addr_count(addr_count[c]),
      .addr_ready(addr_ready[c]),
      .seg_valid(seg_valid[c]),
      .seg_data(seg_data[c]),
      .seg_len(seg_len[c]),
      .seg_start1(seg_start1[c]),
      .seg_start2(seg_start2[c]),
      .seg_sync(seg_sync[c]),
      .seg_stall(seg_stall[c]),
      .sync_request(sync_request[c]),
      .slice_en_next(slice_en_next[c]),
      .seg_valid_next(seg_valid_next[c]),
      .busy(slice_busy[c])
    );

    vte_word_assembler #(
      .CORE(c),
      .LANES(LANES)
    ) u_assembler (
      .clk(packer_clk),
      .rst(core_rst),
      .seg_valid(seg_valid[c]),
      .seg_data(seg_data[c]),
      .seg_len(seg_len[c]),
      .seg_start1(seg_start1[c]),
      .seg_start2(seg_start2[c]),
      .seg_sync(seg_sync[c]),
      .seg_stall(seg_stall[c]),
      .sync_request(sync_request[c]),
      .word_valid(word_valid[c]),
      .word(word_data[c]),
      .busy(assembler_busy[c]),
      .en_next(assembler_en_next[c])
    );
  end

  // PACKER AND TRACE BUFFER
  logic [BANKS-1:0]             sram_ce;
  logic [BANKS-1:0]             sram_we;
  logic [BANKS-1:0][7:0]        sram_addr;
  logic [BANKS-1:0][WORD_W-1:0] sram_wd;
  logic [BANKS-1:0][WORD_W-1:0] sram_rd;

  logic                         fifo_wr_valid;
  logic [WORD_W-1:0]            fifo_wr_data;
  logic [3:0]                   fifo_free;
  logic                         fifo_flushing;
  logic                         fifo_flush_done;
  logic                         drain_en_next;

  logic [10:0]                  wptr;
  logic [10:0]                  rptr;
  logic [31:0]                  lost_count;
  logic                         lost_seen;
  logic                         bank_busy;
  logic                         packer_busy_next;

  vte_packer u_packer (
    .clk(packer_clk),
    .rst(core_rst),
    .word_valid(word_valid),
    .word_data(word_data),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wd(sram_wd),
    .sram_rd(sram_rd),
    .bank_en_next(bank_en_next),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_data(fifo_wr_data),
    .fifo_free(fifo_free),
    .fifo_flushing(fifo_flushing),
    .fifo_flush_done(fifo_flush_done),
    .space_low(space_low),
    .wptr(wptr),
    .rptr(rptr),
    .lost_count(lost_count),
    .lost_seen(lost_seen),
    .bank_busy(bank_busy),
    .packer_busy_next(packer_busy_next)
  );

  vte_trace_buffer u_trace_buffer (
    .bank_clk(bank_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wd(sram_wd),
    .rd(sram_rd)
  );

  assign packer_en_next = (|seg_valid_next) || (|assembler_en_next) || packer_busy_next
                          || drain_en_next || core_rst;

  // DRAIN
  vte_drain u_drain (
    .clk(packer_clk),
    .clk_free(core_clk_free),
    .rst(core_rst),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_data(fifo_wr_data),
    .fifo_free(fifo_free),
    .fifo_flushing(fifo_flushing),
    .fifo_flush_done(fifo_flush_done),
    .drain_en_next(drain_en_next),
    .fab_clk(fab_clk_root),
    .fab_rst(fab_rst),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_ready(drain_ready)
  );

  // RING NODE
  logic                         halted;

  assign halted = cfg_halt && !(|slice_busy) && !(|assembler_busy) && !bank_busy;

  vte_ring_node u_ring_node (
    .ring_clk(ring_clk_root),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_free(core_clk_free),
    .rst(core_rst),
    .cfg_valid(cfg_valid),
    .cfg_stop(cfg_stop),
    .cfg_halt(cfg_halt),
    .halted(halted),
    .wptr(wptr),
    .rptr(rptr),
    .lost_count(lost_count),
    .lost_seen(lost_seen)
  );

  // SCAN
  // Chains are stitched after placement; shift enable and chain inputs
  // have no load in the RTL.
  assign scan_out = 16'd0;

  logic                         scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);

endmodule
