// Cuts one core's segment stream into 256-bit trace words.
module vte_word_assembler
  import vte_pkg::*;
#(
  parameter int CORE = 0,
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              seg_valid,
  input  logic [SEG_W-1:0]  seg_data,
  input  logic [8:0]        seg_len,
  input  logic [8:0]        seg_start1,
  input  logic [8:0]        seg_start2,
  input  logic              seg_sync,
  output logic              seg_stall,
  output logic              sync_request,

  output logic              word_valid,
  output logic [WORD_W-1:0] word,

  output logic              busy,
  output logic              en_next
);

  // The longest segment of the slice: sync item, address item and record.
  localparam int SEG_MAX = SYNC_W + 3 + $clog2(LANES) + LANES * LANE_SYM_MAX_W + RECORD_MAX_W;
  // Bits that may stay once a word has left, with a segment still taken at
  // the next edge: a partial word of up to PAYLOAD_W - 1 bits and the
  // longest segment leave at most SEG_MAX - 1 behind them, so that such a
  // cycle never stalls the slice.
  localparam int KEEP_MAX = (SEG_MAX - 1 > PAYLOAD_W) ? SEG_MAX - 1 : PAYLOAD_W;
  localparam int ACC_W = KEEP_MAX + SEG_MAX;
  localparam int SLOTS = (ACC_W + PAYLOAD_W - 1) / PAYLOAD_W;
  localparam int STALL_FILL = PAYLOAD_W + KEEP_MAX;
  localparam logic [7:0] NO_START = 8'd255;
  localparam logic [8:0] NO_ITEM = 9'h1FF;

  logic [ACC_W-1:0]          acc_q;
  logic [9:0]                fill_q;
  logic [9:0]                base_q;    // bits kept once this cycle's word leaves
  logic signed [11:0]        base_less_q [1:SLOTS-1];  // base_q less the first bit of slot 1 and up
  logic [8:0]                shift_q;   // copy of base_q for the insert shifter
  logic [SLOTS-1:0][7:0]     start_q;   // first item start in each 240-bit slot
  logic [SLOTS-1:0][1:0]     age_q;     // edges since the slot's oldest bit arrived
  logic [5:0]                seq_q;
  logic signed [5:0]         since_sync_q;
  logic                      word_valid_q;
  logic                      stall_q;
  logic                      sync_request_q;

  logic                      take;
  logic [ACC_W-1:0]          acc_kept;
  logic [ACC_W-1:0]          seg_placed;
  logic [ACC_W-1:0]          acc_d;
  logic [9:0]                fill_d;
  logic [9:0]                base_d;
  logic [SLOTS-1:0][7:0]     start_kept;
  logic [SLOTS-1:0][7:0]     start_d;
  logic [SLOTS-1:0][1:0]     age_kept;
  logic [SLOTS-1:0][1:0]     age_d;
  logic                      full_d;
  logic                      word_valid_d;
  logic signed [5:0]         since_sync_d;

  logic [2:0][8:0]           item_rel;
  logic signed [11:0]        item_pos [3][SLOTS];
  logic [2:0]                item_valid;
  logic [2:0][1:0]           item_slot;
  logic [2:0][7:0]           item_offset;

  assign take = seg_valid && !stall_q;

  // WORD LEAVES
  always_comb begin
    if (word_valid_q) begin
      acc_kept   = acc_q >> PAYLOAD_W;
      start_kept = {NO_START, start_q[SLOTS-1:1]};
      age_kept   = {2'd0, age_q[SLOTS-1:1]};
    end else begin
      acc_kept   = acc_q;
      start_kept = start_q;
      age_kept   = age_q;
    end
  end

  // SEGMENT INSERT
  // base_q never exceeds KEEP_MAX when a segment is taken, so nine shift
  // stages do.
  assign seg_placed = ACC_W'(seg_data) << shift_q;
  assign acc_d = take ? (acc_kept | seg_placed) : acc_kept;
  assign fill_d = base_q + (take ? {1'b0, seg_len} : 10'd0);

  // ITEM STARTS
  // The positions against each slot base are added in parallel, and the
  // sign picks the slot.
  assign item_rel[0] = 9'd0;
  assign item_rel[1] = seg_start1;
  assign item_rel[2] = seg_start2;
  assign item_valid[0] = take;
  assign item_valid[1] = take && (seg_start1 != NO_ITEM);
  assign item_valid[2] = take && (seg_start2 != NO_ITEM);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      item_slot[j] = 2'd0;
      item_offset[j] = 8'(base_q) + 8'(item_rel[j]);
      for (int s = 1; s < SLOTS; s++) begin
        item_pos[j][s] = base_less_q[s] + $signed({3'b0, item_rel[j]});
        if (item_pos[j][s] >= 0) begin
          item_slot[j] = 2'(s);
          item_offset[j] = 8'(item_pos[j][s]);
        end
      end
      item_pos[j][0] = '0;
    end
  end

  // An earlier item in the slot keeps its place.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_d[s] = start_kept[s];
      if (start_kept[s] == NO_START) begin
        for (int j = 2; j >= 0; j--) begin
          if (item_valid[j] && (item_slot[j] == 2'(s))) begin
            start_d[s] = item_offset[j];
          end
        end
      end
    end
  end

  // AGE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (base_q > 10'(s * PAYLOAD_W)) begin
        age_d[s] = (age_kept[s] == 2'd3) ? 2'd3 : age_kept[s] + 2'd1;
      end else begin
        age_d[s] = 2'd0;
      end
    end
  end

  // NEXT WORD
  // A partial word goes once its oldest bit has seen three edges here.
  assign full_d = fill_d >= 10'(PAYLOAD_W);
  assign word_valid_d = full_d || ((fill_d != 10'd0) && (age_d[0] >= 2'd2));

  always_comb begin
    if (full_d) begin
      base_d = fill_d - 10'(PAYLOAD_W);
    end else if (word_valid_d) begin
      base_d = 10'd0;
    end else begin
      base_d = fill_d;
    end
  end

  // SYNC SPACING
  // The count starts below zero so that the word holding the sync item,
  // and the one before it when the item opens the second slot, are not counted.
  always_comb begin
    since_sync_d = since_sync_q;
    if (take && seg_sync) begin
      since_sync_d = (base_q >= 10'(PAYLOAD_W)) ? -6'sd2 : -6'sd1;
    end else if (word_valid_q && (since_sync_q < 6'sd8)) begin
      since_sync_d = since_sync_q + 6'sd1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_q          <= '0;
      fill_q         <= '0;
      base_q         <= '0;
      for (int s = 1; s < SLOTS; s++) base_less_q[s] <= -12'(s * PAYLOAD_W);
      shift_q        <= '0;
      start_q        <= {SLOTS{NO_START}};
      age_q          <= '0;
      seq_q          <= '0;
      since_sync_q   <= '0;
      word_valid_q   <= 1'b0;
      stall_q        <= 1'b0;
      sync_request_q <= 1'b0;
    end else begin
      acc_q          <= acc_d;
      fill_q         <= fill_d;
      base_q         <= base_d;
      for (int s = 1; s < SLOTS; s++) base_less_q[s] <= $signed({2'b0, base_d}) - 12'(s * PAYLOAD_W);
      shift_q        <= base_d[8:0];
      start_q        <= start_d;
      age_q          <= age_d;
      seq_q          <= word_valid_q ? seq_q + 6'd1 : seq_q;
      since_sync_q   <= since_sync_d;
      word_valid_q   <= word_valid_d;
      stall_q        <= fill_d > 10'(STALL_FILL);
      sync_request_q <= since_sync_d >= 6'sd4;
    end
  end

  // OUTPUTS
  assign word = {acc_q[PAYLOAD_W-1:0], start_q[0], seq_q, 2'(CORE)};
  assign word_valid = word_valid_q;
  assign seg_stall = stall_q;
  assign sync_request = sync_request_q;
  assign busy = fill_q != 10'd0;
  assign en_next = fill_d != 10'd0;

endmodule
