// Symbol merge: joins lane symbols into an address item and the items of a cycle into a segment.
module vte_symbol_merge
  import vte_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 advance,
  input  logic                                 item_valid,
  input  logic                                 item_sync,
  input  logic                                 item_last,
  input  logic [$clog2(LANES)-1:0]             item_count_m1,
  input  logic [LANES-1:0]                     sym_valid,
  input  logic [LANES-1:0][LANE_SYM_MAX_W-1:0] sym_data,
  input  logic [LANES-1:0][5:0]                sym_len,
  input  logic                                 rec_valid,
  input  logic [RECORD_MAX_W-1:0]              rec_item,
  input  logic [7:0]                           rec_len,
  output logic                                 seg_valid,
  output logic [SEG_W-1:0]                     seg_data,
  output logic [8:0]                           seg_len,
  output logic [8:0]                           seg_start1,
  output logic [8:0]                           seg_start2,
  output logic                                 seg_sync,
  output logic                                 seg_valid_next,
  output logic                                 hold,
  output logic                                 hold_next
);

  localparam int COUNT_W = $clog2(LANES);
  localparam int HEAD_W = COUNT_W + 3;
  localparam int ITEM_W = HEAD_W + LANES * LANE_SYM_MAX_W;
  localparam int FRONT_W = SYNC_W + ITEM_W;
  localparam logic [8:0] NO_ITEM = 9'h1FF;

  // STAGE 2: ITEM HEADER AND SYMBOL OFFSETS
  logic [HEAD_W-1:0]                    header;
  logic [7:0]                           item_start;
  logic [LANES-1:0][7:0]                prefix;
  logic [LANES-1:0][7:0]                offset;

  logic                                 s2_valid;
  logic                                 s2_sync;
  logic [3:0]                           s2_elements;
  logic [HEAD_W-1:0]                    s2_header;
  logic [LANES-1:0][LANE_SYM_MAX_W-1:0] s2_sym;
  logic [LANES-1:0][7:0]                s2_offset;
  logic [7:0]                           s2_front_len;

  // tag 3 and a 0 bit end the beat, tag 2 continues it
  always_comb begin
    if (item_last) begin
      header = {item_count_m1, 3'b011};
    end else begin
      header = {1'b0, item_count_m1, 2'b10};
    end
    item_start = 8'd0;
    if (item_sync) begin
      item_start = 8'(SYNC_W);
    end
    if (item_valid) begin
      item_start = item_start + 8'(HEAD_W - 1) + 8'(item_last);
    end
  end

  // symbol offsets, Sklansky prefix over the lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      prefix[j] = sym_valid[j] ? 8'(sym_len[j]) : 8'd0;
    end
    prefix[0] = prefix[0] + item_start;
    for (int level = 0; level < COUNT_W; level++) begin
      for (int j = 0; j < LANES; j++) begin
        if (((j >> level) & 1) == 1) begin
          prefix[j] = prefix[j] + prefix[((j >> level) << level) - 1];
        end
      end
    end
    offset[0] = item_start;
    for (int j = 1; j < LANES; j++) begin
      offset[j] = prefix[j - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_sync <= 1'b0;
    end else if (advance) begin
      s2_valid <= item_valid || item_sync;
      s2_sync <= item_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_elements <= item_valid ? 4'(item_count_m1) + 4'd1 : 4'd0;
      s2_header <= item_valid ? header : '0;
      s2_offset <= offset;
      s2_front_len <= prefix[LANES - 1];
      for (int j = 0; j < LANES; j++) begin
        s2_sym[j] <= sym_valid[j] ? sym_data[j] : '0;
      end
    end
  end

  // STAGE 3: SYNC SLOT AND ADDRESS ITEM
  logic [FRONT_W-1:0] front;

  logic               s3_valid;
  logic               s3_sync;
  logic [3:0]         s3_elements;
  logic [FRONT_W-1:0] s3_front;
  logic [7:0]         s3_front_len;

  always_comb begin
    front = FRONT_W'(s2_header);
    if (s2_sync) begin
      front = front << SYNC_W;
    end
    for (int j = 0; j < LANES; j++) begin
      front = front | (FRONT_W'(s2_sym[j]) << s2_offset[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_sync <= 1'b0;
      s3_elements <= 4'd0;
      s3_front_len <= 8'd0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_sync <= s2_sync;
      s3_elements <= s2_elements;
      s3_front_len <= s2_front_len;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_front <= front;
    end
  end

  // STAGE 4: SEGMENT
  logic [11:0]      record_count;
  logic [11:0]      element_count;
  logic             s3_item;
  logic [SEG_W-1:0] segment;
  logic [8:0]       segment_len;
  logic [8:0]       start1;
  logic [8:0]       start2;

  assign s3_item = (s3_elements != 4'd0);

  // the sync item counts what was merged before this segment
  always_comb begin
    segment = SEG_W'(s3_front);
    if (s3_sync) begin
      segment[SYNC_W-1:0] = {element_count, record_count, 3'b111};
    end
    if (rec_valid) begin
      segment = segment | (SEG_W'(rec_item) << s3_front_len);
    end
    segment_len = 9'(s3_front_len) + (rec_valid ? 9'(rec_len) : 9'd0);
    if (s3_sync && (s3_item || rec_valid)) begin
      start1 = 9'(SYNC_W);
    end else if (s3_item && rec_valid) begin
      start1 = 9'(s3_front_len);
    end else begin
      start1 = NO_ITEM;
    end
    if (s3_sync && s3_item && rec_valid) begin
      start2 = 9'(s3_front_len);
    end else begin
      start2 = NO_ITEM;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_sync <= 1'b0;
      seg_len <= 9'd0;
      record_count <= 12'd0;
      element_count <= 12'd0;
    end else if (advance) begin
      seg_valid <= s3_valid || rec_valid;
      seg_sync <= s3_sync;
      seg_len <= segment_len;
      record_count <= record_count + 12'(rec_valid);
      element_count <= element_count + 12'(s3_elements);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      seg_data <= segment;
      seg_start1 <= start1;
      seg_start2 <= start2;
    end
  end

  // OCCUPANCY
  assign seg_valid_next = !rst && (advance ? (s3_valid || rec_valid) : seg_valid);
  assign hold = s2_valid || s3_valid || seg_valid;
  assign hold_next = advance ? (item_valid || item_sync || s2_valid || s3_valid || rec_valid) : hold;

endmodule
