// Mask coder and record formatter, from the trace skid to a finished record item.
module vte_mask_coder
  import vte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,
  input  logic                    in_valid,
  input  logic [63:0]             in_tag,
  input  logic [7:0]              in_vlen,
  input  logic [63:0]             in_pred,
  input  logic [7:0]              in_type,
  output logic                    rec_valid,
  output logic [RECORD_MAX_W-1:0] rec_item,
  output logic [7:0]              rec_len,
  output logic                    hold,
  output logic                    hold_next
);

  localparam int GROUPS = 8;
  localparam int MAX_RUNS = 8;

  // nth_one returns the position of the nth set bit of an 8-bit group
  function automatic logic [2:0] nth_one(input logic [7:0] bits, input logic [3:0] nth);
    logic [3:0] seen;
    nth_one = 3'd0;
    seen = 4'd0;
    for (int b = 0; b < 8; b++) begin
      seen = seen + 4'(bits[b]);
      if (bits[b] && seen == nth) begin
        nth_one = 3'(b);
      end
    end
  endfunction

  // STAGE 1: RUN BOUNDARIES
  logic [5:0]             active_m1;
  logic [63:0]            active;
  logic [63:0]            boundary;
  logic [GROUPS-1:0][3:0] group_count;

  logic                   s1_valid;
  logic [63:0]            s1_tag;
  logic [7:0]             s1_vlen;
  logic [7:0]             s1_type;
  logic [5:0]             s1_active_m1;
  logic [63:0]            s1_pred;
  logic [63:1]            s1_boundary;
  logic [GROUPS-1:0][3:0] s1_group_count;

  always_comb begin
    if (in_vlen == 8'd0 || in_vlen > 8'd64) begin
      active_m1 = 6'd63;
    end else begin
      active_m1 = 6'(in_vlen - 8'd1);
    end
    for (int j = 0; j < 64; j++) begin
      active[j] = (6'(j) <= active_m1);
    end
    boundary = (in_pred ^ {in_pred[62:0], 1'b0}) & active & ~64'd1;
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        group_count[g] = group_count[g] + 4'(boundary[8 * g + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_tag <= in_tag;
      s1_vlen <= in_vlen;
      s1_type <= in_type;
      s1_active_m1 <= active_m1;
      s1_pred <= in_pred & active;
      s1_boundary <= boundary[63:1];
      s1_group_count <= group_count;
    end
  end

  // STAGE 2: RUN POSITIONS AND CODE CHOICE
  logic [63:0]                      boundary_all;
  logic [GROUPS-1:0][5:0]           prefix;
  logic [GROUPS-1:0][5:0]           runs_before;
  logic [5:0]                       boundary_total;
  logic [GROUPS-1:0][7:1][2:0]      local_pos;
  logic [MAX_RUNS-1:1][5:0]         run_start;
  logic                             use_rl;

  logic                             s2_valid;
  logic [63:0]                      s2_tag;
  logic [7:0]                       s2_vlen;
  logic [7:0]                       s2_type;
  logic [5:0]                       s2_active_m1;
  logic [63:0]                      s2_pred;
  logic                             s2_use_rl;
  logic [2:0]                       s2_runs_m1;
  logic [MAX_RUNS-1:1][5:0]         s2_run_start;

  assign boundary_all = {s1_boundary, 1'b0};

  // group prefix counts, Sklansky order
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      prefix[g] = 6'(s1_group_count[g]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (((g >> level) & 1) == 1) begin
          prefix[g] = prefix[g] + prefix[((g >> level) << level) - 1];
        end
      end
    end
    runs_before[0] = 6'd0;
    for (int g = 1; g < GROUPS; g++) begin
      runs_before[g] = prefix[g - 1];
    end
    boundary_total = prefix[GROUPS - 1];
  end

  // first seven boundary positions
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 1; m < 8; m++) begin
        local_pos[g][m] = nth_one(boundary_all[8 * g +: 8], 4'(m));
      end
    end
    for (int k = 1; k < MAX_RUNS; k++) begin
      run_start[k] = 6'd0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 1; m <= k; m++) begin
          if (runs_before[g] == 6'(k - m) && s1_group_count[g] >= 4'(m)) begin
            run_start[k] = run_start[k] | {3'(g), local_pos[g][m]};
          end
        end
      end
    end
  end

  // run-length code when R <= 8 and 2 + 6R < 1 + n
  assign use_rl = (boundary_total < 6'd8) && ({1'b0, s1_active_m1} >= 7'd6 * 7'(boundary_total) + 7'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_tag <= s1_tag;
      s2_vlen <= s1_vlen;
      s2_type <= s1_type;
      s2_active_m1 <= s1_active_m1;
      s2_pred <= s1_pred;
      s2_use_rl <= use_rl;
      s2_runs_m1 <= boundary_total[2:0];
      s2_run_start <= run_start;
    end
  end

  // STAGE 3: RECORD ITEM
  logic [MAX_RUNS:1][5:0] run_field;
  logic [64:0]            mask_code;
  logic [6:0]             mask_len;

  always_comb begin
    for (int k = 1; k < MAX_RUNS; k++) begin
      if (s2_runs_m1 == 3'(k - 1)) begin
        run_field[k] = s2_active_m1;
      end else begin
        run_field[k] = s2_run_start[k] - 6'd1;
      end
      if (k > 1) begin
        run_field[k] = run_field[k] - s2_run_start[k - 1];
      end
    end
    run_field[MAX_RUNS] = s2_active_m1 - s2_run_start[MAX_RUNS - 1];
  end

  always_comb begin
    mask_code = 65'd0;
    if (s2_use_rl) begin
      mask_code[0] = 1'b1;
      mask_code[1] = s2_pred[0];
      for (int k = 1; k <= MAX_RUNS; k++) begin
        if (3'(k - 1) <= s2_runs_m1) begin
          mask_code[2 + 6 * (k - 1) +: 6] = run_field[k];
        end
      end
      mask_len = 7'd8 + 7'd6 * 7'(s2_runs_m1);
    end else begin
      mask_code = {s2_pred, 1'b0};
      mask_len = 7'(s2_active_m1) + 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (advance) begin
      rec_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rec_item <= {mask_code, s2_type, s2_vlen, s2_tag, 2'b01};
      rec_len <= 8'd82 + 8'(mask_len);
    end
  end

  // OCCUPANCY
  assign hold = s1_valid || s2_valid || rec_valid;
  assign hold_next = advance ? (in_valid || s1_valid || s2_valid) : hold;

endmodule
