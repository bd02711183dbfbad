// Core slice: port skids, mask coder, address lanes with the stride state, and symbol merge.
module vte_core_slice
  import vte_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int CORE = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             intake_en,
  input  logic             trace_valid,
  input  logic [63:0]      trace_tag,
  input  logic [7:0]       trace_vlen,
  input  logic [63:0]      trace_pred,
  input  logic [7:0]       trace_type,
  output logic             trace_ready,
  input  logic             addr_valid,
  input  logic [383:0]     addr_data,
  input  logic [3:0]       addr_count,
  output logic             addr_ready,
  output logic             seg_valid,
  output logic [SEG_W-1:0] seg_data,
  output logic [8:0]       seg_len,
  output logic [8:0]       seg_start1,
  output logic [8:0]       seg_start2,
  output logic             seg_sync,
  input  logic             seg_stall,
  input  logic             sync_request,
  output logic             slice_en_next,
  output logic             seg_valid_next,
  output logic             busy
);

  localparam int COUNT_W = $clog2(LANES);
  localparam int PARTS = 8 / LANES;
  localparam int PART_W = $clog2(PARTS);
  localparam int TRACE_W = 64 + 8 + 64 + 8;
  localparam int BEAT_W = 3 + 384;

  logic advance;

  assign advance = !seg_stall;

  // TRACE SKID
  logic               trace_push;
  logic               trace_pop;
  logic               trace_head_valid;
  logic [TRACE_W-1:0] trace_head;
  logic [1:0]         trace_count_next;

  assign trace_push = trace_valid && trace_ready;
  assign trace_pop = advance && trace_head_valid;

  vte_skid #(
    .WIDTH(TRACE_W)
  ) u_trace_skid (
    .clk(clk),
    .rst(rst),
    .push(trace_push),
    .push_data({trace_type, trace_pred, trace_vlen, trace_tag}),
    .pop(trace_pop),
    .head_valid(trace_head_valid),
    .head_data(trace_head),
    .count_next(trace_count_next)
  );

  // ADDRESS SKID
  logic              beat_push;
  logic              beat_pop;
  logic [2:0]        beat_in_last;
  logic              beat_valid;
  logic [BEAT_W-1:0] beat_head;
  logic [1:0]        beat_count_next;
  logic [383:0]      beat_addr;
  logic [2:0]        beat_last;

  // a count of 0 or above 8 means eight elements
  assign beat_in_last = (addr_count == 4'd0 || addr_count > 4'd8) ? 3'd7 : 3'(addr_count - 4'd1);
  assign beat_push = addr_valid && addr_ready;

  vte_skid #(
    .WIDTH(BEAT_W)
  ) u_addr_skid (
    .clk(clk),
    .rst(rst),
    .push(beat_push),
    .push_data({beat_in_last, addr_data}),
    .pop(beat_pop),
    .head_valid(beat_valid),
    .head_data(beat_head),
    .count_next(beat_count_next)
  );

  assign beat_addr = beat_head[383:0];
  assign beat_last = beat_head[BEAT_W-1:384];

  // PORT READY
  logic held_next;

  assign slice_en_next = trace_valid || addr_valid || held_next || rst;

  always_ff @(posedge clk_free) begin
    if (rst_early || rst) begin
      trace_ready <= 1'b0;
      addr_ready <= 1'b0;
    end else begin
      trace_ready <= intake_en && !trace_count_next[1] && slice_en_next;
      addr_ready <= intake_en && !beat_count_next[1] && slice_en_next;
    end
  end

  // MASK CODER
  logic                    rec_valid;
  logic [RECORD_MAX_W-1:0] rec_item;
  logic [7:0]              rec_len;
  logic                    coder_hold;
  logic                    coder_hold_next;

  vte_mask_coder u_mask_coder (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_valid(trace_head_valid),
    .in_tag(trace_head[63:0]),
    .in_vlen(trace_head[71:64]),
    .in_pred(trace_head[135:72]),
    .in_type(trace_head[143:136]),
    .rec_valid(rec_valid),
    .rec_item(rec_item),
    .rec_len(rec_len),
    .hold(coder_hold),
    .hold_next(coder_hold_next)
  );

  // BEAT SEQUENCING
  logic [PART_W-1:0]  part;
  logic               item_last;
  logic [COUNT_W-1:0] item_count_m1;
  logic               beat_end;

  assign item_last = (part == beat_last[2:COUNT_W]);
  assign item_count_m1 = item_last ? beat_last[COUNT_W-1:0] : {COUNT_W{1'b1}};
  assign beat_end = beat_valid && item_last;
  assign beat_pop = advance && beat_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      part <= '0;
    end else if (advance && beat_valid) begin
      part <= item_last ? '0 : part + 1'b1;
    end
  end

  // The element selects take copies of part, one per lane and one for the
  // previous address, so that no copy drives more than about a hundred mux
  // inputs ahead of the lane subtractors.
  logic [LANES:0][PART_W-1:0] part_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_copy <= '0;
    end else if (advance && beat_valid) begin
      for (int j = 0; j <= LANES; j++) begin
        part_copy[j] <= item_last ? '0 : part + 1'b1;
      end
    end
  end

  // SYNC DECISION
  // A sync is placed only at a beat start or with no beat, and the beat that
  // starts with it is coded from the zero state.
  logic sync_pending;
  logic sync_outstanding;
  logic sync_taken;
  logic sync_due;
  logic sync_here;
  logic sync_issue;
  logic sync_taken_next;
  logic sync_outstanding_next;

  assign sync_due = sync_pending || (sync_request && !sync_outstanding);
  assign sync_here = sync_due && (part == '0);
  assign sync_issue = advance && sync_here;
  assign sync_taken_next = seg_valid && seg_sync && !seg_stall;
  assign sync_outstanding_next = sync_issue || (sync_outstanding && !sync_taken);

  // The request level is dropped one edge after the sync segment is taken, so
  // the flag clears from a registered copy of the take.
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_pending <= 1'b1;
      sync_outstanding <= 1'b0;
      sync_taken <= 1'b0;
    end else begin
      if (sync_issue) begin
        sync_pending <= 1'b0;
      end
      sync_outstanding <= sync_outstanding_next;
      sync_taken <= sync_taken_next;
    end
  end

  // STRIDE STATE
  logic [47:0] last_addr;
  logic [47:0] stride_cur;
  logic [47:0] stride_prev;
  logic [47:0] last_eff;
  logic [47:0] cur_eff;
  logic [47:0] prev_eff;

  assign last_eff = sync_here ? 48'd0 : last_addr;
  assign cur_eff = sync_here ? 48'd0 : stride_cur;
  assign prev_eff = sync_here ? 48'd0 : stride_prev;

  // LANES
  logic [LANES-1:0][47:0]                lane_addr;
  logic [LANES-1:0][47:0]                lane_prev;
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][47:0]                lane_delta;
  logic [LANES-1:0]                      lane_match;
  logic [LANES-1:0]                      sym_valid;
  logic [LANES-1:0][LANE_SYM_MAX_W-1:0]  sym_data;
  logic [LANES-1:0][5:0]                 sym_len;
  logic [47:0]                           item_before;

  always_comb begin
    item_before = last_eff;
    for (int p = 1; p < PARTS; p++) begin
      if (part_copy[LANES] == PART_W'(p)) begin
        item_before = beat_addr[(p * LANES - 1) * 48 +: 48];
      end
    end
    for (int j = 0; j < LANES; j++) begin
      lane_addr[j] = beat_addr[j * 48 +: 48];
      for (int p = 1; p < PARTS; p++) begin
        if (part_copy[j] == PART_W'(p)) begin
          lane_addr[j] = beat_addr[(p * LANES + j) * 48 +: 48];
        end
      end
      lane_valid[j] = beat_valid && (COUNT_W'(j) <= item_count_m1);
    end
    lane_prev[0] = item_before;
    for (int j = 1; j < LANES; j++) begin
      lane_prev[j] = lane_addr[j - 1];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    vte_addr_lane u_lane (
      .clk(clk),
      .rst(rst),
      .advance(advance),
      .in_valid(lane_valid[j]),
      .addr(lane_addr[j]),
      .addr_prev(lane_prev[j]),
      .stride_cur(cur_eff),
      .stride_prev(prev_eff),
      .delta(lane_delta[j]),
      .match_cur(lane_match[j]),
      .sym_valid(sym_valid[j]),
      .sym_data(sym_data[j]),
      .sym_len(sym_len[j])
    );
  end

  // end of beat: L takes the last address, a new stride shifts C into P
  logic [47:0] end_addr;
  logic [47:0] end_delta;
  logic        end_match;

  assign end_addr = lane_addr[item_count_m1];
  assign end_delta = lane_delta[item_count_m1];
  assign end_match = lane_match[item_count_m1];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_addr <= 48'd0;
      stride_cur <= 48'd0;
      stride_prev <= 48'd0;
    end else if (advance) begin
      if (beat_end) begin
        last_addr <= end_addr;
        stride_cur <= end_match ? cur_eff : end_delta;
        stride_prev <= end_match ? prev_eff : cur_eff;
      end else if (sync_here) begin
        last_addr <= 48'd0;
        stride_cur <= 48'd0;
        stride_prev <= 48'd0;
      end
    end
  end

  // ITEM REGISTER
  logic               item_valid;
  logic               item_sync;
  logic               item_last_q;
  logic [COUNT_W-1:0] item_count_m1_q;
  logic               item_hold_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      item_sync <= 1'b0;
    end else if (advance) begin
      item_valid <= beat_valid;
      item_sync <= sync_here;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      item_last_q <= item_last;
      item_count_m1_q <= item_count_m1;
    end
  end

  assign item_hold_next = advance ? (beat_valid || sync_here) : (item_valid || item_sync);

  // SYMBOL MERGE
  logic merge_hold;
  logic merge_hold_next;

  vte_symbol_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .item_valid(item_valid),
    .item_sync(item_sync),
    .item_last(item_last_q),
    .item_count_m1(item_count_m1_q),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_len(sym_len),
    .rec_valid(rec_valid),
    .rec_item(rec_item),
    .rec_len(rec_len),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_len(seg_len),
    .seg_start1(seg_start1),
    .seg_start2(seg_start2),
    .seg_sync(seg_sync),
    .seg_valid_next(seg_valid_next),
    .hold(merge_hold),
    .hold_next(merge_hold_next)
  );

  // OCCUPANCY
  assign held_next = (trace_count_next != 2'd0) || (beat_count_next != 2'd0) || coder_hold_next || item_hold_next || merge_hold_next || sync_due || sync_outstanding_next || sync_taken_next;
  assign busy = trace_head_valid || beat_valid || coder_hold || item_valid || item_sync || merge_hold || sync_due || sync_outstanding;

endmodule
