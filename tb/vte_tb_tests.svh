// RUN HELPERS

function automatic bit intake_open();
  for (int c = 0; c < CORES; c++)
    if (trace_ready[c] === 1'b1 || addr_ready[c] === 1'b1) return 1;
  return 0;
endfunction

task automatic wait_intake(int limit);
  for (int i = 0; i < limit; i++) begin
    cycles(1);
    if (intake_open()) return;
  end
  fail("intake never opened");
endtask

// Run until no port has accepted anything for a while.
task automatic run_until_blocked(int quiet_cycles, int limit);
  longint last;
  int quiet;
  quiet = 0;
  last = accepted_records + accepted_elements;
  for (int i = 0; i < limit && quiet < quiet_cycles; i++) begin
    cycles(1);
    if (accepted_records + accepted_elements == last) quiet++;
    else quiet = 0;
    last = accepted_records + accepted_elements;
  end
  if (quiet < quiet_cycles) fail("intake never stopped");
endtask

task automatic lone_record(int c, int gap);
  trace_budget[c] = 1;
  trace_rate[c] = 100;
  cycles(gap);
  trace_rate[c] = 0;
  trace_budget[c] = 1 << 30;
endtask

task automatic lone_beat(int c, int gap);
  addr_budget[c] = 1;
  addr_rate[c] = 100;
  cycles(gap);
  addr_rate[c] = 0;
  addr_budget[c] = 1 << 30;
endtask

task automatic read_pointer(logic [7:0] low_address, output int value);
  logic [7:0] low;
  logic [7:0] high;
  ring_read(low_address, low);
  ring_read(low_address + 8'd1, high);
  value = {high[2:0], low};
  if (high[7:3] != 0) fail($sformatf("pointer register %h has bits above 10 set: %h", low_address + 1, high));
endtask

task automatic read_lost(output longint value);
  logic [7:0] b;
  value = 0;
  for (int i = 0; i < 4; i++) begin
    ring_read(8'h02 + 8'(i), b);
    value |= longint'(b) << (8 * i);
  end
endtask

// TESTS

task automatic test_workload();
  real figure;
  drain_mode = 1;
  record_style = 1;
  beat_style = 1;
  cycles(200);
  traffic(100, 0);
  window_from = core_cycle + 100;
  window_to = window_from + 800;
  while (core_cycle <= window_to) cycles(1);
  figure = real'(window_records) / 800.0;
  $display("FIGURE records_per_cycle %0.3f", figure);
  if (figure < 4.0) fail($sformatf("records per cycle %0.3f, below 4.0", figure));

  traffic(0, 0);
  cycles(20);
  for (int c = 0; c < CORES; c++) begin
    gather_beat[c] = 0;
    trace_rate[c] = 7;
    addr_rate[c] = 100;
  end
  window_from = core_cycle + 64;
  window_to = window_from + 1024;
  while (core_cycle <= window_to) cycles(1);
  figure = real'(window_elements) / (1024.0 * CORES * LANES);
  $display("FIGURE addresses_per_lane_cycle %0.3f", figure);
  if (figure < 1.0) fail($sformatf("addresses per lane and cycle %0.3f, below 1.0", figure));
  settle(4000);
endtask

task automatic test_latency();
  int worst;
  drain_mode = 1;
  wake_check = 1;
  cycles(200);
  cycles(40);
  for (int i = 0; i < 48; i++) begin
    record_style = i % 2;
    lone_record($urandom_range(0, CORES - 1), 40);
  end
  for (int c = 0; c < CORES; c++) begin
    lone_beat(c, 40);
    lone_record(c, 40);
  end
  settle(1000);
  wake_check = 0;
  worst = latency_cycles(buffer_sb.latency_max);
  $display("FIGURE record_latency_cycles %0d", worst);
  if (worst > 12) fail($sformatf("record latency %0d cycles, above the limit of 12", worst));
  if (worst > 10) $display("NOTE record latency %0d cycles, above the 10 cycles given for an idle block", worst);
endtask

task automatic test_gathers();
  drain_mode = 2;
  drain_percent = 80;
  record_style = 0;
  beat_style = 2;
  cycles(200);
  traffic(30, 60);
  cycles(1500);

  // records and long-delta gathers together on every core, the assemblers near their stall level
  record_style = 2;
  traffic(100, 100);
  cycles(400);
  record_style = 0;
  beat_style = 0;
  traffic(60, 60);
  cycles(1000);
  settle(4000);
endtask

task automatic test_wrap();
  int wptr;
  int rptr;
  int unread;
  int target;
  int extra;
  longint lost_before;
  longint lost_register;
  logic [7:0] status;

  // stalled drain, words lost and decoded from the oldest survivor
  drain_mode = 0;
  record_style = 0;
  beat_style = 0;
  cycles(200);
  traffic(60, 40);
  while (written[input_epoch].size() < 2048 + 700) cycles(10);
  settle(6000);
  if (markers_with_loss == 0) fail("no loss marker after overrunning the buffer");

  // a loss of exactly 64 words of core 1, invisible in its sequence numbers
  drain_mode = 0;
  record_style = 1;
  trace_rate[1] = 100;
  while (written[input_epoch].size() < drain_pos + 120) cycles(1);
  trace_rate[1] = 0;
  cycles(80);
  repeat (10) @(posedge ring_clk);
  read_pointer(8'h06, wptr);
  read_pointer(8'h08, rptr);
  if (wptr != wptr_model % 2048) fail($sformatf("WPTR reads %0d, %0d words written", wptr, wptr_model % 2048));
  unread = (wptr - rptr + 2048) % 2048;
  target = written[input_epoch].size() + (2048 - unread) + 64;
  trace_rate[1] = 100;
  while (written[input_epoch].size() < target - 40) cycles(1);
  trace_rate[1] = 0;
  cycles(40);
  while (written[input_epoch].size() < target) lone_record(1, 24);
  extra = written[input_epoch].size() - target;
  if (extra != 0) $display("NOTE loss of %0d words of core 1 instead of 64", 64 + extra);
  lost_before = lost_total;
  settle(6000);
  if (lost_total - lost_before != 64 + extra)
    fail($sformatf("loss markers count %0d words, %0d were overwritten", lost_total - lost_before, 64 + extra));
  repeat (40) @(posedge ring_clk);
  read_lost(lost_register);
  if (lost_register != lost_total) fail($sformatf("LOST reads %0d, markers counted %0d", lost_register, lost_total));
  ring_read(8'h01, status);
  if (status[2] !== 1'b1) fail($sformatf("STATUS %h after a loss", status));
endtask

task automatic test_stop();
  longint loss_markers;
  set_control(8'h01);
  wait_status(8'h02, 8'h02, 20);
  drain_mode = 0;
  record_style = 0;
  beat_style = 2;
  cycles(200);
  traffic(100, 100);
  run_until_blocked(300, 8000);
  if (written[input_epoch].size() < 2048 - 128 - 16 || written[input_epoch].size() > 2048 + 16)
    fail($sformatf("stop mode held intake at %0d words written", written[input_epoch].size()));
  drain_mode = 2;
  drain_percent = 50;
  cycles(2500);
  beat_style = 0;
  drain_mode = 3;
  cycles(2000);
  settle(8000);
  foreach (drain_sb.decoder.markers[i])
    if (drain_sb.decoder.markers[i].count != 0) fail($sformatf("loss marker of %0d words in stop mode", drain_sb.decoder.markers[i].count));
endtask

task automatic halt_once(int trace_percent, int addr_percent, int run);
  longint intake_before;
  int last;
  traffic(trace_percent, addr_percent);
  cycles(run);
  set_control(8'h02);
  wait_status(8'h01, 8'h01, 20);
  forbid_intake = 1;
  process_log();
  buffer_sb.poll();
  for (int c = 0; c < CORES; c++) begin
    if (buffer_sb.rec_index[c] != acc_rec[c].size() || buffer_sb.beat_index[c] != acc_beat[c].size())
      fail($sformatf("halted with core %0d records %0d of %0d and beats %0d of %0d in the buffer", c,
                     buffer_sb.rec_index[c], acc_rec[c].size(), buffer_sb.beat_index[c], acc_beat[c].size()));
    last = acc_rec[c].size() - 1;
    if (last >= 0 && buffer_sb.rec_done[c].exists(last)) begin
      if (latency_cycles(buffer_sb.rec_done[c][last] - acc_rec_time[c][last]) > 12)
        fail($sformatf("core %0d last record intake_before the halt reached the buffer after %0d cycles", c,
                       latency_cycles(buffer_sb.rec_done[c][last] - acc_rec_time[c][last])));
    end
    if (acc_beat[c].size() % 8 != 0) $display("halt within a gather on core %0d (beat %0d of 8)", c, acc_beat[c].size() % 8);
  end
  cycles(300);
  forbid_intake = 0;
  intake_before = accepted_records + accepted_elements;
  set_control(8'h00);
  cycles(200);
  if (accepted_records + accepted_elements == intake_before) fail("intake did not resume after the halt was cleared");
endtask

task automatic test_halt();
  drain_mode = 1;
  record_style = 0;
  beat_style = 1;
  cycles(200);
  halt_once(100, 100, 301);
  halt_once(100, 100, 117);
  record_style = 1;
  halt_once(15, 5, 200);
  settle(4000);
endtask

task automatic test_backpressure();
  drain_mode = 3;
  record_style = 0;
  beat_style = 0;
  cycles(200);
  traffic(40, 30);
  cycles(5000);
  drain_mode = 2;
  drain_percent = 10;
  cycles(1500);
  settle(6000);
endtask

task automatic expect_read(logic [7:0] address, logic [7:0] want);
  logic [7:0] got;
  ring_read(address, got);
  if (got !== want) fail($sformatf("register %h reads %h, expected %h", address, got, want));
endtask

task automatic expect_write(logic [7:0] address, logic [7:0] data, logic [7:0] want);
  logic [7:0] got;
  ring_write(address, data, got);
  if (got !== want) fail($sformatf("write %h to register %h answered %h, expected %h", data, address, got, want));
endtask

task automatic expect_forward(logic [7:0] header, logic [7:0] address, logic [7:0] data, logic [7:0] want_header, int gap);
  logic [7:0] response [3];
  ring_packet(header, address, data, gap, response);
  if (response[0] !== want_header || response[1] !== address || response[2] !== data)
    fail($sformatf("packet %h %h %h came out as %h %h %h", header, address, data, response[0], response[1], response[2]));
endtask

task automatic test_ring();
  logic [7:0] h;
  logic [7:0] unmapped [6] = '{8'h0B, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
  int hops [4] = '{1, 2, 17, 63};
  int wptr;
  int rptr;
  longint lost;
  drain_mode = 1;
  expect_read(8'h0A, 8'h56);
  expect_read(8'h00, 8'h00);
  wait_status(8'h02, 8'h02, 20);
  expect_write(8'h00, 8'hFF, 8'h03);
  expect_read(8'h00, 8'h03);
  expect_write(8'h00, 8'h01, 8'h01);
  expect_read(8'h00, 8'h01);
  expect_write(8'h00, 8'h00, 8'h00);
  foreach (unmapped[i]) begin
    logic [7:0] a;
    a = unmapped[i];
    expect_read(a, 8'h00);
    expect_write(a, 8'h5A, 8'h00);
    expect_read(a, 8'h00);
  end

  // every unmapped address, high bits included, so that none aliases a register
  for (int a = 8'h0B; a < 256; a++) begin
    expect_read(8'(a), 8'h00);
    expect_write(8'(a), 8'h5A, 8'h00);
  end
  expect_read(8'h00, 8'h00);
  expect_write(8'h0A, 8'h12, 8'h56);
  expect_read(8'h0A, 8'h56);
  expect_write(8'h02, 8'hFF, 8'h00);
  expect_write(8'h06, 8'hFF, 8'(wptr_model));
  expect_read(8'h02, 8'h00);

  // packets for other nodes
  foreach (hops[i]) begin
    int hop;
    hop = hops[i];
    expect_forward(8'(hop), 8'h00, 8'h03, 8'(hop - 1), 0);
    expect_forward(8'h40 | 8'(hop), 8'h0A, 8'h00, 8'h40 | 8'(hop - 1), 0);
    expect_forward(8'h80 | 8'(hop), 8'h00, 8'hA5, 8'h80 | 8'(hop), 1);
    expect_forward(8'hC0 | 8'(hop), 8'h00, 8'h3C, 8'hC0 | 8'(hop), 0);
  end
  expect_forward(8'h80, 8'h00, 8'h07, 8'h80, 0);
  expect_forward(8'hC0, 8'h00, 8'h07, 8'hC0, 2);
  expect_read(8'h00, 8'h00);
  begin
    logic [7:0] response [3];
    ring_packet(8'h40, 8'h0A, 8'h00, 3, response);
    if (response[0] !== 8'h80 || response[1] !== 8'h0A || response[2] !== 8'h56)
      fail($sformatf("read with a gap answered %h %h %h", response[0], response[1], response[2]));
  end

  // pointers and status after traffic
  record_style = 0;
  beat_style = 0;
  traffic(30, 20);
  cycles(1500);
  settle(4000);
  repeat (40) @(posedge ring_clk);
  read_pointer(8'h06, wptr);
  read_pointer(8'h08, rptr);
  if (wptr != wptr_model % 2048) fail($sformatf("WPTR reads %0d, %0d words written", wptr, wptr_model % 2048));
  if (rptr != drain_pos % 2048) fail($sformatf("RPTR reads %0d, %0d words drained", rptr, drain_pos % 2048));
  read_lost(lost);
  if (lost != 0) fail($sformatf("LOST reads %0d without loss", lost));
  ring_read(8'h01, h);
  if (h !== 8'h02) fail($sformatf("STATUS reads %h on a running block without loss", h));
endtask

task automatic test_reset_core();
  longint intake_before;
  int markers;
  drain_mode = 2;
  drain_percent = 60;
  record_style = 0;
  beat_style = 0;
  cycles(200);
  traffic(80, 50);
  cycles(400);

  // a presented word stays through the core reset
  drain_override = 1;
  @(negedge fab_clk);
  drain_ready = 0;
  for (int i = 0; i < 100 && drain_valid !== 1'b1; i++) @(posedge fab_clk);
  if (drain_valid !== 1'b1) fail("no word presented intake_before the core reset");
  core_reset(16, 0.1);
  if (!drain_held_word) fail("core reset test found no held word");
  repeat (30) @(posedge fab_clk);
  drain_override = 0;
  cycles(200);
  cycles(600);

  // stop mode survives a core reset
  set_control(8'h01);
  wait_status(8'h02, 8'h02, 20);
  cycles(50);
  core_reset(16, 0.2);
  drain_mode = 0;
  beat_style = 2;
  traffic(100, 100);
  markers = drain_sb.decoder.markers.size();
  run_until_blocked(300, 8000);
  drain_mode = 2;
  cycles(1500);
  traffic(0, 0);
  cycles(300);
  for (int i = markers; i < drain_sb.decoder.markers.size(); i++)
    if (drain_sb.decoder.markers[i].count != 0) fail("words lost in stop mode after a core reset");

  // halt survives a core reset and ready stays low until the copy arrives
  beat_style = 0;
  traffic(80, 50);
  set_control(8'h02);
  wait_status(8'h01, 8'h01, 20);
  forbid_intake = 1;
  core_reset(16, 0.3);
  cycles(500);
  forbid_intake = 0;
  intake_before = accepted_records + accepted_elements;
  set_control(8'h00);
  cycles(200);
  if (accepted_records + accepted_elements == intake_before) fail("intake did not resume after the core reset and halt release");
  cycles(300);
  settle(6000);
endtask

task automatic test_reset_fab_ring();
  longint intake_before;
  logic [7:0] value;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  cycles(200);

  // fab reset alone, mid-traffic
  traffic(60, 40);
  cycles(300);
  fab_reset(16, 0.1);
  cycles(600);
  if (expect_flush_marker) fail("no loss marker after the fab reset");

  // fab reset with the packer idle and words waiting in the FIFO
  settle(4000);
  drain_mode = 0;
  for (int i = 0; i < 4; i++) lone_record(2, 30);
  cycles(200);
  flush_floor = written[input_epoch].size();
  fab_reset(16, 0.3);
  drain_mode = 1;
  cycles(300);
  if (expect_flush_marker) fail("no loss marker after the fab reset with an idle packer");
  traffic(30, 20);
  cycles(400);

  // ring reset alone: the registers return to wrap mode without halt and the core side follows
  set_control(8'h03);
  wait_status(8'h01, 8'h01, 20);
  fork
    ring_reset(8);
    begin
      repeat (2) @(posedge ring_clk);
      for (int i = 0; i < 5; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = 8'h40;
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
    end
  join
  // The node leaves reset two edges after release, and a byte before that is dropped.
  repeat (2) @(posedge ring_clk);
  expect_read(8'h0A, 8'h56);
  expect_read(8'h00, 8'h00);
  intake_before = accepted_records + accepted_elements;
  cycles(300);
  if (accepted_records + accepted_elements == intake_before) fail("intake did not resume after the ring reset cleared halt");
  drain_mode = 0;
  beat_style = 2;
  intake_before = markers_with_loss;
  traffic(100, 100);
  while (written[input_epoch].size() < drain_pos + 2048 + 300) cycles(10);
  settle(6000);
  if (markers_with_loss == intake_before) fail("no loss after the ring reset returned the block to wrap mode");
  ring_read(8'h01, value);
endtask

task automatic all_resets(realtime offset);
  fork
    core_reset(16, offset, 1);
    fab_reset(16, offset);
    ring_reset(8);
  join
endtask

task automatic test_reset_sweep();
  drain_mode = 2;
  drain_percent = 70;
  record_style = 0;
  beat_style = 0;
  cycles(200);
  traffic(50, 30);
  for (int i = 0; i < 8; i++) begin
    cycles(150);
    fab_reset(16, 0.125 * i);
  end
  for (int i = 0; i < 8; i++) begin
    cycles(200);
    core_reset(16, 0.125 * i, 1);
  end
  for (int i = 0; i < 2; i++) begin
    cycles(200);
    ring_reset(8);
    repeat (3) @(posedge ring_clk);
    expect_read(8'h0A, 8'h56);
  end
  for (int i = 0; i < 4; i++) begin
    cycles(200);
    all_resets(0.25 * i + 0.05);
    repeat (3) @(posedge ring_clk);
    expect_read(8'h00, 8'h00);
  end
  cycles(400);
  settle(6000);
endtask

task automatic test_mixed();
  drain_mode = 2;
  cycles(200);
  for (int phase = 0; phase < 6; phase++) begin
    record_style = $urandom_range(0, 1);
    beat_style = $urandom_range(0, 2);
    drain_mode = $urandom_range(1, 3);
    drain_percent = $urandom_range(20, 90);
    for (int c = 0; c < CORES; c++) begin
      trace_rate[c] = $urandom_range(0, 100);
      addr_rate[c] = $urandom_range(0, 100);
    end
    cycles(500);
  end
  settle(6000);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "latency": test_latency();
    "gathers": test_gathers();
    "wrap": test_wrap();
    "stop": test_stop();
    "halt": test_halt();
    "backpressure": test_backpressure();
    "ring": test_ring();
    "reset_core": test_reset_core();
    "reset_fab_ring": test_reset_fab_ring();
    "reset_sweep": test_reset_sweep();
    "mixed": test_mixed();
    default: fail($sformatf("no test named %s", name));
  endcase
endtask
