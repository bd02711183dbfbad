// Clock selector at the root of a clock tree.
module vte_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  assign clk_out = sel ? clk1 : clk0;

endmodule
