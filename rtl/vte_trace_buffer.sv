// Trace buffer of eight banks, each four macros wide.
module vte_trace_buffer
  import vte_pkg::*;
(
  input  logic [7:0]              bank_clk,
  input  logic [7:0]              ce,
  input  logic [7:0]              we,
  input  logic [7:0][7:0]         addr,
  input  logic [7:0][WORD_W-1:0]  wd,
  output logic [7:0][WORD_W-1:0]  rd
);

  // Macro m of a bank holds word bits 64m + 63 to 64m.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar m = 0; m < WORD_W / 64; m++) begin : g_macro
      vte_sram u_sram (
        .clk  (bank_clk[b]),
        .ce   (ce[b]),
        .we   (we[b]),
        .addr (addr[b]),
        .wd   (wd[b][64*m +: 64]),
        .rd   (rd[b][64*m +: 64])
      );
    end
  end

endmodule
