`timescale 1ns/1ps

module vte_scan_tb;

  // Chain lengths and polarities traced in the netlist under test
  `include "scan_chain_info.svh"

  // TIMING
  // Inputs are driven and outputs strobed 2 ns after the falling edge of
  // scan_clk. The falling-edge flops at the head of each chain then add one
  // cycle each, like the rising-edge flops behind them.
  localparam realtime SCAN_HIGH = 5.0;
  localparam realtime STROBE_DELAY = 2.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 2 * SCAN_MAX_LENGTH + 256;
  localparam realtime WATCHDOG_NS = (SHIFT_CYCLES + 20) * SCAN_PERIOD;
  localparam int REPORT_LIMIT = 4;                  // mismatches printed a chain

  // DESIGN
  logic         scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [3:0]   trace_ready;
  logic [3:0]   addr_ready;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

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

  // Functional clocks are held low and resets asserted. Shift mode takes
  // every flop onto scan_clk through the root muxes and the gates' test enable.
  vte dut (
    `IDLE_CPU(0)
    `IDLE_CPU(1)
    `IDLE_CPU(2)
    `IDLE_CPU(3)
    .core_clk       (1'b0),
    .fab_clk        (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b0),
    .fab_rst_n      (1'b0),
    .ring_rst_n     (1'b0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .drain_valid    (drain_valid),
    .drain_ready    (1'b0),
    .drain_data     (drain_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // PATTERN
  logic [15:0] pattern [SHIFT_CYCLES];
  int mismatches [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  int early_known [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int failures;

  initial begin
    foreach (pattern[cycle]) pattern[cycle] = 16'($urandom);
  end

  // SHIFT AND CHECK
  // Every flop starts unknown, so each scan_out must stay unknown for exactly
  // its chain length and then show the input of that many cycles before.
  task automatic strobe(int cycle);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic expected;
      if (cycle < SCAN_LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          if (early_known[chain] < REPORT_LIMIT)
            $display("SCAN: chain %0d is known (%b) at cycle %0d, before its length %0d",
                     chain, scan_out[chain], cycle, SCAN_LENGTH[chain]);
          early_known[chain]++;
        end
        continue;
      end
      expected = pattern[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_INVERT[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        if (unknowns[chain] + mismatches[chain] < REPORT_LIMIT)
          $display("SCAN: chain %0d is unknown at cycle %0d", chain, cycle);
        unknowns[chain]++;
      end else if (scan_out[chain] !== expected) begin
        if (unknowns[chain] + mismatches[chain] < REPORT_LIMIT)
          $display("SCAN: chain %0d gives %b at cycle %0d, expected %b", chain,
                   scan_out[chain], cycle, expected);
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    scan_clk = 1'b0;
    scan_in = 'x;
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(STROBE_DELAY);
      strobe(cycle);
      scan_in = pattern[cycle];
      #(SCAN_PERIOD - SCAN_HIGH - STROBE_DELAY);
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] || unknowns[chain] || early_known[chain]) ? "FAIL" : "PASS";
      if (verdict == "FAIL") failures++;
      $display("SCAN: chain %0d length %0d %s, %0d bits checked, %0d wrong, %0d unknown, %0d known early: %s",
               chain, SCAN_LENGTH[chain], SCAN_INVERT[chain] ? "inverted" : "true", checked[chain],
               mismatches[chain], unknowns[chain], early_known[chain], verdict);
    end
    $display("SCAN: %0d shift cycles at %0.1f ns", SHIFT_CYCLES, SCAN_PERIOD);
    if (failures) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, SCAN_CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("SCAN FAIL: watchdog at %0t", $realtime);
    $error("scan shift watchdog");
    $finish;
  end

endmodule
