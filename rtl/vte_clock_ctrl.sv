// Clock roots, reset synchronizers and regional gates of the encoder.
module vte_clock_ctrl #(
  parameter int SLICES = 4,
  parameter int BANKS = 8
) (
  input  logic              core_clk,
  input  logic              fab_clk,
  input  logic              ring_clk,
  input  logic              scan_clk,
  input  logic              scan_mode,

  input  logic              core_rst_n,
  input  logic              fab_rst_n,
  input  logic              ring_rst_n,

  input  logic [SLICES-1:0] slice_en_next,
  input  logic              packer_en_next,
  input  logic [BANKS-1:0]  bank_en_next,

  output logic              core_clk_free,
  output logic [SLICES-1:0] slice_clk,
  output logic              packer_clk,
  output logic [BANKS-1:0]  bank_clk,
  output logic              fab_clk_root,
  output logic              ring_clk_root,

  output logic              core_rst_early,
  output logic              core_rst,
  output logic              fab_rst,
  output logic              ring_rst
);

  localparam int GATES = SLICES + 1 + BANKS;

  // ROOT MUXES
  vte_clock_mux u_core_mux (
    .clk0(core_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(core_clk_free)
  );

  vte_clock_mux u_fab_mux (
    .clk0(fab_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(fab_clk_root)
  );

  vte_clock_mux u_ring_mux (
    .clk0(ring_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(ring_clk_root)
  );

  // RESET SYNCHRONIZERS
  // The core reset gets a third stage so the ready registers clear one edge
  // before the logic behind them.
  vte_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk(core_clk_free),
    .d(!core_rst_n),
    .q(core_rst_early)
  );

  always_ff @(posedge core_clk_free) begin
    core_rst <= core_rst_early;
  end

  vte_sync #(.WIDTH(1)) u_fab_rst_sync (
    .clk(fab_clk_root),
    .d(!fab_rst_n),
    .q(fab_rst)
  );

  vte_sync #(.WIDTH(1)) u_ring_rst_sync (
    .clk(ring_clk_root),
    .d(!ring_rst_n),
    .q(ring_rst)
  );

  // GATE ENABLES
  // Set from the second reset stage so that every gate is already open at
  // the first edge on which the logic sees its reset.
  logic [GATES-1:0] enable_next;
  logic [GATES-1:0] enable_q;
  logic [GATES-1:0] gated;

  assign enable_next = {bank_en_next, packer_en_next, slice_en_next};

  always_ff @(posedge core_clk_free) begin
    if (core_rst_early || core_rst) begin
      enable_q <= '1;
    end else begin
      enable_q <= enable_next;
    end
  end

  // REGIONAL GATES
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    vte_clock_gate u_gate (
      .clk(core_clk_free),
      .enable(enable_q[g]),
      .test_enable(scan_mode),
      .gated_clk(gated[g])
    );
  end

  assign slice_clk = gated[SLICES-1:0];
  assign packer_clk = gated[SLICES];
  assign bank_clk = gated[GATES-1:SLICES+1];

endmodule
