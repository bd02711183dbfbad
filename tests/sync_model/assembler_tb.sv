// Unit bench of one word assembler, driven from a file of segment offers.
// LANES has no default: the sync model check instantiates the bench with the
// LANES that it models.
module assembler_tb
  import vte_pkg::*;
#(
  parameter int LANES
);

  localparam logic [8:0] NO_ITEM = 9'h1FF;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              seg_valid = 1'b0;
  logic [SEG_W-1:0]  seg_data = '0;
  logic [8:0]        seg_len = '0;
  logic [8:0]        seg_start1 = NO_ITEM;
  logic [8:0]        seg_start2 = NO_ITEM;
  logic              seg_sync = 1'b0;
  logic              seg_stall;
  logic              sync_request;
  logic              word_valid;
  logic [WORD_W-1:0] word;
  logic              busy;
  logic              en_next;

  always #5 clk = ~clk;

  vte_word_assembler #(
    .CORE(0),
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_len(seg_len),
    .seg_start1(seg_start1),
    .seg_start2(seg_start2),
    .seg_sync(seg_sync),
    .seg_stall(seg_stall),
    .sync_request(sync_request),
    .word_valid(word_valid),
    .word(word),
    .busy(busy),
    .en_next(en_next)
  );

  // REGISTERS OF THE MODEL STATE
  // Ports and registers are both written, so a trace line shows a port that
  // differs from its register. The slot ages go as one number, two bits a
  // slot, slot 0 lowest.
  function automatic string state();
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d", dut.base_q, dut.word_valid_q, dut.stall_q, seg_stall,
                     dut.age_q, dut.since_sync_q, dut.sync_request_q, sync_request, dut.fill_q);
  endfunction

  string stimulus_name;
  string trace_name;
  string op;
  int    stimulus;
  int    trace;
  int    valid;
  int    length;
  int    sync;
  int    start1;
  int    start2;
  int    streams = 0;
  int    cycles = 0;
  logic  stalled;
  logic  taken;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "UNIT FAIL: +stimulus= and +trace= are needed");
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) $fatal(1, "UNIT FAIL: cannot read %s", stimulus_name);
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "UNIT FAIL: cannot write %s", trace_name);
    // the elaborated sizes, for the check to hold against the ones it parsed
    $fdisplay(trace, "bench %0d %0d %0d %0d", LANES, $bits(dut.age_q), $bits(dut.acc_q), $bits(seg_data));

    while ($fscanf(stimulus, "%s", op) == 1) begin
      if (op == "reset") begin
        @(negedge clk);
        rst = 1'b1;
        seg_valid = 1'b0;
        seg_sync = 1'b0;
        seg_len = '0;
        seg_data = '0;
        seg_start1 = NO_ITEM;
        seg_start2 = NO_ITEM;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        $fdisplay(trace, "reset %0d %s", streams, state());
        streams++;
      end else if (op == "offer") begin
        if ($fscanf(stimulus, "%d %d %d %d %d", valid, length, sync, start1, start2) != 5) begin
          $fatal(1, "UNIT FAIL: short offer line after cycle %0d", cycles);
        end

        // The slice holds its segment register while stalled, so the same
        // offer stays on the port until an edge takes it.
        do begin
          seg_valid = valid[0];
          seg_len = 9'(length);
          seg_sync = sync[0];
          seg_start1 = 9'(start1);
          seg_start2 = 9'(start2);
          seg_data = valid[0] ? (SEG_W'(1) << length) - SEG_W'(1) : '0;
          #1;
          stalled = seg_stall;
          taken = dut.take;
          @(negedge clk);
          $fdisplay(trace, "cycle %0d %0d %0d %0d %0d %0d %s", cycles, valid, length, sync, stalled, taken, state());
          cycles++;
        end while (stalled);
      end else begin
        $fatal(1, "UNIT FAIL: unknown stimulus word '%s' after cycle %0d", op, cycles);
      end
    end

    $fdisplay(trace, "end %0d %0d", streams, cycles);
    $fclose(trace);
    $display("UNIT DONE %0d streams, %0d cycles", streams, cycles);
    $finish;
  end

endmodule
