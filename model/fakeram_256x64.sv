// Simulation model of the 256 x 64 single-port SRAM macro, with a write log for the testbench.

package vte_sram_log_pkg;

  typedef struct {
    real             sim_time;       // $realtime of the write edge
    string           instance_name;
    int unsigned     row;
    logic [63:0]     data;
  } sram_write_t;

  sram_write_t writes[$];   // every write, oldest first

endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word and leaves rd_out unchanged.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // WRITE LOG
  vte_sram_log_pkg::sram_write_t entry;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      entry.sim_time = $realtime;
      entry.instance_name = $sformatf("%m");
      entry.row = 32'(addr_in);
      entry.data = wd_in;
      vte_sram_log_pkg::writes.push_back(entry);
    end
  end

endmodule
