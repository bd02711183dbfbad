`timescale 1ns/1ps

module vte_reset_x_tb;

  // TIMING
  localparam realtime CORE_HALF = 0.34;
  localparam realtime FAB_HALF = 0.5;
  localparam realtime RING_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // The plan allows three core_clk edges from assertion until ready is low.
  // Every domain gets the same count before its outputs are judged.
  localparam int ACT_EDGES = 3;
  localparam int CHECK_CORE_CYCLES = 600;   // after the last release
  localparam realtime WATCHDOG_NS = 2000.0;

  // CLOCKS AND RESETS
  logic core_clk, fab_clk, ring_clk;
  logic core_rst_n, fab_rst_n, ring_rst_n;

  initial begin
    core_clk = 0;
    fab_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    ring_rst_n = 0;
  end

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // DESIGN
  logic [3:0]   trace_ready;
  logic [3:0]   addr_ready;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  `define IDLE_CPU(n) \
    .cpu``n``_trace_valid (1'b0), \
    .cpu``n``_trace_ready (trace_ready[n]), \
    .cpu``n``_trace_tag   (64'd0), \
    .cpu``n``_trace_vlen  (8'd0), \
    .cpu``n``_trace_pred  (64'd0), \
    .cpu``n``_trace_type  (8'd0), \
    .cpu``n``_addr_valid  (1'b0), \
    .cpu``n``_addr_ready  (addr_ready[n]), \
    .cpu``n``_addr_data   (384'd0), \
    .cpu``n``_addr_count  (4'd0),

  vte dut (
    `IDLE_CPU(0)
    `IDLE_CPU(1)
    `IDLE_CPU(2)
    `IDLE_CPU(3)
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .drain_valid    (drain_valid),
    .drain_ready    (1'b1),
    .drain_data     (drain_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RESET SEQUENCE
  // Power-up: all three resets are low from time 0. The ring reset is
  // released after its minimum length; core and fab resets after their own
  // minimum and not before the ring reset, as the power-up rule states.
  int core_edges, fab_edges, ring_edges;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 >= CORE_RESET_CYCLES && ring_rst_n === 1'b1) core_rst_n <= 1'b1;
  end

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
    if (fab_edges + 1 >= FAB_RESET_CYCLES && ring_rst_n === 1'b1) fab_rst_n <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges + 1 == RING_RESET_CYCLES) ring_rst_n <= 1'b1;
  end

  initial begin
    core_edges = 0;
    fab_edges = 0;
    ring_edges = 0;
  end

  // CHECKS
  // Each output is sampled at the falling edge of its own clock, so the
  // value settled after the rising edge is judged once per cycle.
  int failures;
  int core_checks, fab_checks, ring_checks;

  task automatic report_unknown(string name, string value, int edges);
    failures++;
    if (failures <= 20)
      $display("RESET-X: %s is %s at %0.2f ns, %0d edges of its clock after reset asserted", name, value, $realtime, edges);
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= ACT_EDGES) begin
      core_checks++;
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(trace_ready[n])) report_unknown($sformatf("cpu%0d_trace_ready", n), $sformatf("%b", trace_ready[n]), core_edges);
        if ($isunknown(addr_ready[n])) report_unknown($sformatf("cpu%0d_addr_ready", n), $sformatf("%b", addr_ready[n]), core_edges);
      end
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), core_edges);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= ACT_EDGES) begin
      fab_checks++;
      if ($isunknown(drain_valid)) report_unknown("drain_valid", $sformatf("%b", drain_valid), fab_edges);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACT_EDGES) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), ring_edges);
    end
  end

  // END OF RUN
  initial begin
    failures = 0;
    core_checks = 0;
    fab_checks = 0;
    ring_checks = 0;
    wait (core_rst_n === 1'b1 && fab_rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    @(negedge ring_clk);
    $display("RESET-X: checked %0d core_clk, %0d fab_clk and %0d ring_clk cycles", core_checks, fab_checks, ring_checks);
    if (core_checks < CHECK_CORE_CYCLES || fab_checks == 0 || ring_checks == 0) begin
      $display("RESET-X FAIL: too few cycles checked");
      $error("too few cycles checked");
    end else if (failures != 0) begin
      $display("RESET-X FAIL: %0d unknown samples", failures);
      $error("unknown control outputs");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("RESET-X FAIL: watchdog at %0.2f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
