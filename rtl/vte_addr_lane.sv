// One address lane: delta, stride match and symbol of one element.
module vte_addr_lane
  import vte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      advance,
  input  logic                      in_valid,
  input  logic [47:0]               addr,
  input  logic [47:0]               addr_prev,
  input  logic [47:0]               stride_cur,
  input  logic [47:0]               stride_prev,
  output logic [47:0]               delta,
  output logic                      match_cur,
  output logic                      sym_valid,
  output logic [LANE_SYM_MAX_W-1:0] sym_data,
  output logic [5:0]                sym_len
);

  logic [47:0] implied_carry;
  logic [46:0] carry_out;
  logic        match_prev;
  logic [47:0] zigzag;
  logic [2:0]  groups_m1;

  logic        literal_q;
  logic        prev_hit_q;
  logic [47:0] zigzag_q;
  logic [2:0]  groups_m1_q;

  // DELTA
  assign delta = addr - addr_prev;
  assign match_prev = (delta == stride_prev);

  // CURRENT STRIDE MATCH
  // The test addr == addr_prev + stride_cur is made against the carries that
  // the sum would need, with no carry chain, because it closes the stride loop.
  assign implied_carry = addr ^ addr_prev ^ stride_cur;
  assign carry_out = (addr_prev[46:0] & stride_cur[46:0]) | (addr_prev[46:0] & implied_carry[46:0]) | (stride_cur[46:0] & implied_carry[46:0]);
  assign match_cur = (implied_carry == {carry_out, 1'b0});

  // ZIGZAG AND GROUP COUNT
  assign zigzag = {delta[46:0], 1'b0} ^ {48{delta[47]}};

  always_comb begin
    groups_m1 = 3'd0;
    for (int g = 1; g < 7; g++) begin
      if ((zigzag >> (7 * g)) != 48'd0) begin
        groups_m1 = 3'(g);
      end
    end
  end

  // CLASSIFICATION REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
    end else if (advance) begin
      sym_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      literal_q <= !match_cur && !match_prev;
      prev_hit_q <= !match_cur;
      zigzag_q <= zigzag;
      groups_m1_q <= groups_m1;
    end
  end

  // SYMBOL
  always_comb begin
    if (literal_q) begin
      sym_data = LANE_SYM_MAX_W'({zigzag_q, groups_m1_q, 1'b1});
      sym_len = 6'd11 + 6'd7 * 6'(groups_m1_q);
    end else begin
      sym_data = LANE_SYM_MAX_W'({prev_hit_q, 1'b0});
      sym_len = 6'd2;
    end
  end

endmodule
