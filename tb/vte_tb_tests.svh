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

task automatic report_sync_gaps(scoreboard sb);
  string histogram;
  int low;
  int high;
  int total;
  int over;
  histogram = "";
  low = -1;
  high = -1;
  total = 0;
  over = 0;
  foreach (sb.sync_gaps[gap]) begin
    if (low < 0) low = gap;
    high = gap;
    total += sb.sync_gaps[gap];
    if (gap > 16) over += sb.sync_gaps[gap];
    histogram = {histogram, $sformatf(" %0d:%0d", gap, sb.sync_gaps[gap])};
  end
  $display("sync distances in core words (%s): %0d intervals, min %0d, max %0d, %0d above 16, histogram%s", sb.name,
           total, low, high, over, histogram);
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
  figure = real'(window_elements) / (1024.0 * CORES * lanes);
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

  // longest segments on every core, one word leaving each assembler per cycle
  buffer_sb.sync_gaps.delete();
  drain_sb.sync_gaps.delete();
  record_style = 3;
  beat_style = 3;
  traffic(100, 100);
  cycles(3000);
  settle(4000);
  report_sync_gaps(buffer_sb);
  report_sync_gaps(drain_sb);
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

// RESET HANDSHAKE SWEEPS
// Each sweep takes its window from a start that the ports show (a ring write, a reset
// edge, a record taken, a drain word taken) to the edge at which the handshake's result
// shows at the ports, plus a margin, and asserts one reset at every edge of it.

real ring_period = 5.0;
real fab_period = 1.0;
int sweep_cases = 0;
int floor_cases = 0;

task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [7:0] data);
  @(negedge ring_clk);
  ring_in_valid = 1;
  ring_in_data = header;
  @(negedge ring_clk);
  ring_in_data = address;
  @(negedge ring_clk);
  ring_in_data = data;
  @(posedge ring_clk);
endtask

task automatic ring_quiet();
  @(negedge ring_clk);
  ring_in_valid = 0;
endtask

task automatic check_response(int start, logic [7:0] address, logic [7:0] want);
  for (int i = 0; i < 6 && ring_out_bytes.size() < start + 3; i++) @(posedge ring_clk);
  if (ring_out_bytes.size() < start + 3)
    fail($sformatf("write of %h to %h: %0d response bytes", want, address, ring_out_bytes.size() - start));
  else if (ring_out_bytes[start] !== 8'h80 || ring_out_bytes[start + 1] !== address || ring_out_bytes[start + 2] !== want)
    fail($sformatf("write of %h to %h answered %h %h %h", want, address, ring_out_bytes[start],
                   ring_out_bytes[start + 1], ring_out_bytes[start + 2]));
endtask

task automatic wait_register(logic [7:0] address, logic [7:0] want, int limit);
  logic [7:0] got;
  for (int i = 0; i < limit; i++) begin
    ring_read(address, got);
    if (got === want) return;
  end
  fail($sformatf("register %h never read %h (last %h)", address, want, got));
endtask

// Reads WPTR until it shows the words written, counted at each read.
task automatic wait_wptr(int limit);
  logic [7:0] got;
  for (int i = 0; i < limit; i++) begin
    ring_read(8'h06, got);
    if (got === 8'(wptr_model)) return;
  end
  fail($sformatf("WPTR never read %h (last %h)", 8'(wptr_model), got));
endtask

function automatic bit trace_open();
  for (int c = 0; c < CORES; c++)
    if (trace_ready[c] === 1'b1) return 1;
  return 0;
endfunction

function automatic int edges_since(realtime start, real period);
  return int'($ceil(($realtime - start) / period));
endfunction

// Each asserts its reset at the given edge of its clock after the current time.
task automatic core_reset_at(int edge_index);
  #0.01;
  repeat (edge_index - 1) @(posedge core_clk);
  core_reset(16, 0.1);
endtask

task automatic fab_reset_at(int edge_index);
  #0.01;
  repeat (edge_index - 1) @(posedge fab_clk);
  fab_reset(16, 0.1);
endtask

task automatic ring_reset_at(int edge_index);
  #0.01;
  repeat (edge_index - 1) @(posedge ring_clk);
  ring_reset(8);
endtask

// Offers one record on core c and returns at the edge that takes it.
task automatic offer_lone(int c);
  longint earlier;
  int waited;
  earlier = accepted_records;
  trace_budget[c] = 1;
  trace_rate[c] = 100;
  waited = 0;
  while (accepted_records == earlier && waited < 400) begin
    @(posedge core_clk);
    #0.01;
    waited++;
  end
  trace_rate[c] = 0;
  trace_budget[c] = 1 << 30;
  if (accepted_records == earlier) fail($sformatf("core %0d took no record", c));
endtask

// Waits until the drain has taken nothing for 60 core_clk edges.
task automatic drain_quiet();
  int last;
  int quiet;
  quiet = 0;
  last = words_taken;
  for (int i = 0; i < 2000 && quiet < 60; i++) begin
    cycles(1);
    if (words_taken == last && drain_valid !== 1'b1) quiet++;
    else quiet = 0;
    last = words_taken;
  end
  if (quiet < 60) fail("drain never went quiet");
endtask

task automatic wait_marker(int earlier, int limit);
  for (int i = 0; i < limit && zero_markers == earlier; i++) @(posedge fab_clk);
  if (zero_markers == earlier) fail("no loss marker after the flush");
endtask

// Stalls the drain and fills the buffer beyond what the FIFO and the output stage hold.
task automatic fill_stalled(int words);
  int target;
  drain_override = 1;
  @(negedge fab_clk);
  drain_ready = 0;
  target = written[input_epoch].size() + words;
  traffic(100, 0);
  for (int i = 0; i < 200 && written[input_epoch].size() < target; i++) cycles(1);
  traffic(0, 0);
  cycles(25);
  if (drain_valid !== 1'b1) fail("no word presented behind the stalled drain");
endtask

task automatic release_stall();
  drain_override = 0;
  drain_mode = 1;
endtask

// Takes exactly one word from the stalled drain and returns at the edge that takes it.
task automatic take_one();
  @(negedge fab_clk);
  drain_ready = 1;
  @(posedge fab_clk);
  #0.01;
endtask

// MEASURED WINDOWS

// From the edge that takes a CONTROL write until a second write, sent right behind it,
// shows at the core ports. The second copy starts only once the first is acknowledged,
// so the span holds the first copy's request and acknowledge.
task automatic measure_copy(output int core_edges, output int ring_edges);
  realtime start;
  int waited;
  traffic(100, 0);
  cycles(30);
  ring_send(8'h00, 8'h00, 8'h02);
  start = $realtime;
  ring_send(8'h00, 8'h00, 8'h00);
  ring_quiet();
  waited = 0;
  while (trace_open() && waited < 300) begin
    @(posedge core_clk);
    waited++;
  end
  while (!trace_open() && waited < 600) begin
    @(posedge core_clk);
    waited++;
  end
  if (waited >= 600) fail("CONTROL writes of halt and then run never showed at the ports");
  core_edges = edges_since(start, core_period);
  ring_edges = edges_since(start, ring_period);
  traffic(0, 0);
  $display("window: CONTROL copy and acknowledge within %0d core_clk or %0d ring_clk edges of the write", core_edges,
           ring_edges);
endtask

// From a core reset's release until its CONTROL copy has opened intake and its flush
// marker has left the drain.
task automatic measure_restart(output int core_edges);
  int markers;
  traffic(100, 0);
  cycles(30);
  markers = zero_markers;
  core_reset(16, 0.1);
  core_edges = 0;
  while ((!trace_open() || zero_markers == markers) && core_edges < 600) begin
    @(posedge core_clk);
    core_edges++;
  end
  if (core_edges >= 600) fail("intake or the flush marker never came after a core reset");
  traffic(0, 0);
  $display("window: CONTROL copy and flush marker within %0d core_clk edges of a core reset's release", core_edges);
endtask

// From a reset's assertion until its flush marker has left the drain, in edges of clock.
task automatic measure_flush(bit from_fab, output int core_edges, output int fab_edges);
  realtime start;
  int markers;
  markers = zero_markers;
  fork
    if (from_fab) fab_reset(16, 0.1);
    else core_reset(16, 0.1);
    begin
      if (from_fab) @(negedge fab_rst_n);
      else @(negedge core_rst_n);
      start = $realtime;
      while (zero_markers == markers && $realtime - start < 400.0) @(posedge core_clk);
    end
  join
  if (zero_markers == markers) fail("no flush marker after a reset");
  core_edges = edges_since(start, core_period);
  fab_edges = edges_since(start, fab_period);
  if (from_fab) $display("window: fab reset to its flush marker within %0d core_clk or %0d fab_clk edges", core_edges,
                         fab_edges);
  else $display("window: core reset to its flush marker within %0d core_clk or %0d fab_clk edges", core_edges,
                fab_edges);
endtask

// From the edge that takes a lone record until its word is taken from the drain.
task automatic measure_lone(output int core_edges, output int fab_edges);
  realtime start;
  int taken;
  drain_quiet();
  taken = words_taken;
  offer_lone(0);
  start = $realtime - 0.01;
  while (words_taken == taken && $realtime - start < 400.0) @(posedge core_clk);
  if (words_taken == taken) fail("lone record never reached the drain");
  core_edges = edges_since(start, core_period);
  fab_edges = edges_since(start, fab_period);
  $display("window: lone record to its drain word within %0d core_clk or %0d fab_clk edges", core_edges, fab_edges);
endtask

// From the edge that takes a lone record until WPTR reads its word on the ring.
task automatic measure_status(output int ring_edges);
  realtime start;
  logic [7:0] got;
  drain_quiet();
  offer_lone(0);
  start = $realtime - 0.01;
  for (int i = 0; i < 20; i++) begin
    ring_read(8'h06, got);
    if (got === 8'(wptr_model)) break;
  end
  if (got !== 8'(wptr_model)) fail("WPTR never showed a lone record's word");
  ring_edges = edges_since(start, ring_period);
  $display("window: lone record to WPTR on the ring within %0d ring_clk edges", ring_edges);
endtask

// CORE_RST_N

// CONTROL written to halt or run, and the core reset at an edge of its copy or acknowledge.
task automatic copy_case_core(int edge_index, logic [7:0] value);
  int start;
  repeat (4) @(posedge ring_clk);
  start = ring_out_bytes.size();
  ring_send(8'h00, 8'h00, value);
  ready_hold_low = 0;
  fork
    ring_quiet();
    core_reset_at(edge_index);
  join
  // Every copy taken after the release carries the value written.
  if (value[1]) begin
    ready_hold_low = 1;
    wait_status(8'hFF, 8'h03, 8);
    wait_register(8'h06, 8'(wptr_model), 8);
  end else begin
    wait_intake(600);
  end
  check_response(start, 8'h00, value & 8'h03);
  sweep_cases++;
endtask

// A second core reset at an edge of the first one's CONTROL request, status copy and
// flush. Afterwards a lone record is taken, which needs the copy, and WPTR shows its word.
task automatic restart_case_core(int edge_index);
  int markers;
  cycles(10);
  core_reset(16, 0.1);
  core_reset_at(edge_index);
  markers = zero_markers;
  offer_lone(edge_index % CORES);
  wait_marker(markers, 400);
  cycles(20);
  wait_register(8'h06, 8'(wptr_model), 8);
  sweep_cases++;
endtask

// A core reset at an edge of the flush that a fab reset started, behind a stalled drain.
task automatic fab_flush_case_core(int edge_index, int settle_edges);
  int markers;
  fill_stalled(12);
  fork
    fab_reset(16, 0.1);
    begin
      @(negedge fab_rst_n);
      core_reset_at(edge_index);
    end
    begin
      // fab_rst_n clears a presented word, which a core reset alone would keep.
      @(negedge core_rst_n);
      #0.01;
      if (fab_rst_n == 0) drain_held_word = 0;
    end
  join
  cycles(settle_edges);
  expect_flush_marker = 1;
  markers = zero_markers;
  release_stall();
  wait_marker(markers, 400);
  offer_lone(edge_index % CORES);
  sweep_cases++;
endtask

// A core reset at an edge of a lone word's way into and out of the FIFO.
task automatic lone_case_core(int edge_index);
  int markers;
  cycles(30);
  markers = zero_markers;
  offer_lone(edge_index % CORES);
  core_reset_at(edge_index);
  wait_marker(markers, 400);
  sweep_cases++;
endtask

// A core reset at an edge after one word is taken from a full FIFO.
task automatic read_case_core(int edge_index, int settle_edges);
  int markers;
  fill_stalled(12);
  markers = zero_markers;
  take_one();
  fork
    begin
      @(negedge fab_clk);
      drain_ready = 0;
    end
    core_reset_at(edge_index);
  join
  cycles(settle_edges);
  release_stall();
  wait_marker(markers, 400);
  sweep_cases++;
endtask

task automatic test_reset_handshake_core();
  int window;
  int ring_window;
  int restart_window;
  int flush_settle;
  int fab_window;
  int first;
  outputs_known = 1;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);

  measure_copy(window, ring_window);
  window += 8;
  traffic(20, 10);
  first = sweep_cases;
  for (int i = 1; i <= window; i++) begin
    copy_case_core(i, 8'h02);
    copy_case_core(i, 8'h00);
  end
  $display("sweep: core reset at core_clk edges 1 to %0d after a CONTROL write of halt and of run, %0d cases", window,
           sweep_cases - first);

  // The copy that the core side asks for is acknowledged within one copy window of its arrival.
  measure_restart(restart_window);
  flush_settle = restart_window + 8;
  restart_window += window;
  traffic(0, 0);
  first = sweep_cases;
  early_marker_old = 1;
  for (int i = 1; i <= restart_window; i++) restart_case_core(i);
  early_marker_old = 0;
  $display("sweep: second core reset at core_clk edges 1 to %0d after a core reset's release, %0d cases",
           restart_window, sweep_cases - first);

  traffic(0, 0);
  cycles(100);
  measure_flush(1, window, fab_window);
  window += 8;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) fab_flush_case_core(i, flush_settle);
  $display("sweep: core reset at core_clk edges 1 to %0d after fab_rst_n falls, drain stalled, %0d cases", window,
           sweep_cases - first);

  measure_lone(window, fab_window);
  window += 4;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) lone_case_core(i);
  $display("sweep: core reset at core_clk edges 1 to %0d after a lone record is taken, %0d cases", window,
           sweep_cases - first);

  first = sweep_cases;
  for (int i = 1; i <= window; i++) read_case_core(i, flush_settle);
  $display("sweep: core reset at core_clk edges 1 to %0d after one word is taken from a full FIFO, %0d cases", window,
           sweep_cases - first);

  traffic(20, 10);
  cycles(300);
  settle(6000);
  $display("reset handshake sweeps: %0d cases", sweep_cases);
endtask

// FAB_RST_N

// A fab reset at an edge of the flush that a core reset started, behind a stalled drain.
task automatic core_flush_case_fab(int edge_index, int settle_edges);
  int markers;
  fill_stalled(12);
  // A fab flush after the core flush loses words of the new epoch.
  switch_search = 1;
  fork
    core_reset(16, 0.1);
    begin
      @(negedge core_rst_n);
      fab_reset_at(edge_index);
    end
    begin
      @(negedge fab_rst_n);
      drain_held_word = 0;
    end
  join
  cycles(settle_edges);
  expect_flush_marker = 1;
  markers = zero_markers;
  release_stall();
  wait_marker(markers, 400);
  offer_lone(edge_index % CORES);
  switch_search = 0;
  sweep_cases++;
endtask

// A second fab reset at an edge of the first one's flush. The words in the FIFO at the
// first reset never come out.
task automatic refab_case(int edge_index, int settle_edges);
  int markers;
  fill_stalled(12);
  floor_low = drain_pos + 9;
  floor_high = -1;
  fab_reset(16, 0.1);
  fab_reset_at(edge_index);
  cycles(settle_edges);
  markers = zero_markers;
  floor_pending = 1;
  floor_cases++;
  release_stall();
  wait_marker(markers, 400);
  sweep_cases++;
endtask

// A fab reset at an edge of a lone word's way into and out of the FIFO.
task automatic lone_case_fab(int edge_index);
  int markers;
  cycles(30);
  markers = zero_markers;
  offer_lone(edge_index % CORES);
  fab_reset_at(edge_index);
  wait_marker(markers, 400);
  sweep_cases++;
endtask

// A fab reset at an edge after one word is taken from a full FIFO. The presented word
// and the seven behind it are lost, and the refill too if it was under way.
task automatic read_case_fab(int edge_index, int settle_edges);
  int markers;
  fill_stalled(12);
  take_one();
  floor_low = drain_pos + 8;
  floor_high = drain_pos + 9;
  fork
    begin
      @(negedge fab_clk);
      drain_ready = 0;
    end
    fab_reset_at(edge_index);
  join
  cycles(settle_edges);
  markers = zero_markers;
  floor_pending = 1;
  floor_cases++;
  release_stall();
  wait_marker(markers, 400);
  sweep_cases++;
endtask

task automatic test_reset_handshake_fab();
  int window;
  int core_window;
  int restart_window;
  int first;
  outputs_known = 1;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);

  measure_restart(restart_window);
  restart_window += 8;
  cycles(100);
  measure_flush(0, core_window, window);
  window += 6;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) core_flush_case_fab(i, restart_window);
  $display("sweep: fab reset at fab_clk edges 1 to %0d after core_rst_n falls, drain stalled, %0d cases", window,
           sweep_cases - first);

  cycles(100);
  measure_flush(1, core_window, window);
  window = window - 16 + 6;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) refab_case(i, restart_window);
  $display("sweep: second fab reset at fab_clk edges 1 to %0d after a fab reset's release, drain stalled, %0d cases",
           window, sweep_cases - first);

  measure_lone(core_window, window);
  window += 3;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) lone_case_fab(i);
  $display("sweep: fab reset at fab_clk edges 1 to %0d after a lone record is taken, %0d cases", window,
           sweep_cases - first);

  first = sweep_cases;
  for (int i = 1; i <= window; i++) read_case_fab(i, restart_window);
  $display("sweep: fab reset at fab_clk edges 1 to %0d after one word is taken from a full FIFO, %0d cases", window,
           sweep_cases - first);

  traffic(20, 10);
  cycles(300);
  settle(6000);
  if (floor_checks != floor_cases)
    fail($sformatf("%0d of %0d cases took a word to check against the flush floor", floor_checks, floor_cases));
  $display("reset handshake sweeps: %0d cases", sweep_cases);
endtask

// RING_RST_N

// CONTROL written, and the ring reset at an edge of its copy or acknowledge. CONTROL
// returns to run in wrap mode and the core side follows.
task automatic copy_case_ring(int edge_index, bit from_halt);
  if (from_halt) begin
    set_control(8'h02);
    wait_status(8'h01, 8'h01, 8);
  end
  repeat (4) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, from_halt ? 8'h03 : 8'h02);
  fork
    ring_quiet();
    ring_reset_at(edge_index);
  join
  repeat (2) @(posedge ring_clk);
  expect_read(8'h00, 8'h00);
  wait_intake(600);
  wait_status(8'hFF, 8'h02, 8);
  sweep_cases++;
endtask

// A ring reset at an edge of the CONTROL copy that the core side asks for after its own
// reset, with halt set earlier.
task automatic ask_case_ring(int edge_index);
  set_control(8'h02);
  wait_status(8'h01, 8'h01, 8);
  fork
    core_reset(16, 0.1);
    begin
      @(negedge core_rst_n);
      ring_reset_at(edge_index);
    end
  join
  repeat (2) @(posedge ring_clk);
  expect_read(8'h00, 8'h00);
  wait_intake(600);
  wait_status(8'hFF, 8'h02, 8);
  sweep_cases++;
endtask

// A ring reset at an edge of the status copy that carries a lone word's write pointer.
// STATUS and WPTR return to their reset values and then follow the core side.
task automatic status_case_ring(int edge_index);
  logic [7:0] earlier;
  logic [7:0] got;
  cycles(30);
  earlier = 8'(wptr_model);
  offer_lone(edge_index % CORES);
  ring_reset_at(edge_index);
  repeat (2) @(posedge ring_clk);
  for (int i = 0; i < 8; i++) begin
    ring_read(8'h06, got);
    if (got === 8'(wptr_model)) break;
    if (got !== 8'h00 && got !== earlier)
      fail($sformatf("WPTR reads %h after a ring reset, neither 0 nor the pointer %h or %h", got, earlier,
                     8'(wptr_model)));
  end
  if (got !== 8'(wptr_model)) fail($sformatf("WPTR reads %h after a ring reset, pointer %h", got, 8'(wptr_model)));
  wait_status(8'hFF, 8'h02, 8);
  sweep_cases++;
endtask

task automatic test_reset_handshake_ring();
  int window;
  int core_window;
  int restart_window;
  int first;
  outputs_known = 1;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);

  measure_copy(core_window, window);
  window += 2;
  traffic(20, 10);
  first = sweep_cases;
  for (int i = 1; i <= window; i++) begin
    copy_case_ring(i, 0);
    copy_case_ring(i, 1);
  end
  $display("sweep: ring reset at ring_clk edges 1 to %0d after a CONTROL write, from run and from halt, %0d cases",
           window, sweep_cases - first);

  measure_restart(restart_window);
  window = int'($ceil((16 + restart_window) * core_period / ring_period)) + window;
  traffic(20, 10);
  first = sweep_cases;
  for (int i = 1; i <= window; i++) ask_case_ring(i);
  $display("sweep: ring reset at ring_clk edges 1 to %0d after core_rst_n falls with halt set, %0d cases", window,
           sweep_cases - first);

  traffic(0, 0);
  cycles(100);
  measure_status(window);
  window += 2;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) status_case_ring(i);
  $display("sweep: ring reset at ring_clk edges 1 to %0d after a lone record is taken, %0d cases", window,
           sweep_cases - first);

  traffic(20, 10);
  cycles(300);
  settle(6000);
  $display("reset handshake sweeps: %0d cases", sweep_cases);
endtask

// STOP MODE AND COPIES ACROSS RESETS
// With the drain stalled and every port offering traffic, a full buffer stops intake in
// stop mode and never in wrap mode, so the stop bit that core_clk holds shows at the ports.

// Returns once no port has taken anything for 100 edges, or after limit edges.
task automatic await_block(int limit, output bit blocked);
  longint last;
  int quiet;
  quiet = 0;
  last = accepted_records + accepted_elements;
  for (int i = 0; i < limit && quiet < 100; i++) begin
    cycles(1);
    if (accepted_records + accepted_elements == last) quiet++;
    else quiet = 0;
    last = accepted_records + accepted_elements;
  end
  blocked = quiet >= 100;
endtask

// Reads a register until it shows want under mask, and gives the last value read.
task automatic poll_register(logic [7:0] address, logic [7:0] mask, logic [7:0] want, int limit, output bit shown,
                             output logic [7:0] got);
  shown = 0;
  for (int i = 0; i < limit && !shown; i++) begin
    ring_read(address, got);
    shown = (got & mask) === want;
  end
endtask

task automatic await_open(int limit, output bit open);
  open = 0;
  for (int i = 0; i < limit && !open; i++) begin
    cycles(1);
    open = intake_open();
  end
endtask

// Fills the buffer in wrap mode behind the stalled drain, past its 2048 words.
task automatic fill_wrap();
  drain_override = 0;
  drain_mode = 0;
  beat_style = 2;
  traffic(100, 100);
  for (int i = 0; i < 2000 && written[input_epoch].size() < drain_pos + 2048 + 64; i++) cycles(10);
  if (written[input_epoch].size() < drain_pos + 2048 + 64) fail("buffer never filled behind the stalled drain");
endtask

// A core reset at an edge of the copy of a CONTROL write of stop. After the release the
// buffer is filled behind the stalled drain, and intake must stop short of a loss.
task automatic stop_case_core(int edge_index);
  bit blocked;
  logic [7:0] status;
  traffic(0, 0);
  repeat (4) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, 8'h01);
  fork
    ring_quiet();
    core_reset_at(edge_index);
  join
  traffic(100, 100);
  await_block(4000, blocked);
  if (!blocked)
    fail($sformatf("core reset at core_clk edge %0d after a CONTROL write of stop: intake went on past %0d words, the core side lost stop mode",
                   edge_index, written[input_epoch].size()));
  else if (written[input_epoch].size() < 2048 - 128 - 16 || written[input_epoch].size() > 2048 + 16)
    fail($sformatf("core reset at core_clk edge %0d after a CONTROL write of stop: intake stopped at %0d words written",
                   edge_index, written[input_epoch].size()));
  traffic(0, 0);
  repeat (10) @(posedge ring_clk);
  ring_read(8'h01, status);
  if (status[2] !== 1'b0)
    fail($sformatf("core reset at core_clk edge %0d after a CONTROL write of stop: STATUS %h shows a loss", edge_index,
                   status));
  sweep_cases++;
endtask

task automatic test_reset_stop_core();
  int window;
  int ring_window;
  int first;
  int markers;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  set_control(8'h00);
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  measure_copy(window, ring_window);
  window += 8;

  drain_mode = 0;
  beat_style = 2;
  set_control(8'h01);
  markers = drain_sb.decoder.markers.size();
  first = sweep_cases;
  for (int i = 1; i <= window; i++) stop_case_core(i);
  $display("sweep: core reset at core_clk edges 1 to %0d after a CONTROL write of stop, buffer filled after the release, %0d cases",
           window, sweep_cases - first);

  // drained in stop mode, so every marker is a flush marker
  traffic(0, 0);
  drain_mode = 1;
  beat_style = 0;
  settle(8000);
  for (int i = markers; i < drain_sb.decoder.markers.size(); i++)
    if (drain_sb.decoder.markers[i].count != 0)
      fail($sformatf("loss marker of %0d words after core resets in stop mode", drain_sb.decoder.markers[i].count));
  set_control(8'h00);
endtask

// WRAP MODE AND HALT ACROSS CORE RESETS
// Stop is written and applied, then wrap, so a core side that comes up from a reset
// with its old stop bit blocks intake once fewer than 128 words are free.

// Returns once no word has been written for 30 edges with every port idle.
task automatic await_written(int limit, output bit done);
  int last;
  int quiet;
  bit any_valid;
  quiet = 0;
  last = written[input_epoch].size();
  for (int i = 0; i < limit && quiet < 30; i++) begin
    cycles(1);
    any_valid = 0;
    for (int c = 0; c < CORES; c++) any_valid |= trace_valid[c] || addr_valid[c];
    if (!any_valid && written[input_epoch].size() == last) quiet++;
    else quiet = 0;
    last = written[input_epoch].size();
  end
  done = quiet >= 30;
endtask

// The drain is stalled from the release until the loss marker is awaited, so it reads no
// word once its FIFO is full and the buffer ends full of unread words. The words overwritten are
// then exactly the words written, less 2048, less the words the drain took ahead of the
// marker.
task automatic wrap_case_core(int edge_index);
  string label;
  bit open;
  int quiet;
  int words_at_read;
  int written_words;
  int ahead;
  int overwritten;
  int markers;
  longint last;
  longint lost_before;
  longint lost_after;
  longint marker_base;
  logic [7:0] status_before;
  logic [7:0] status_after;
  label = $sformatf("core reset at core_clk edge %0d after CONTROL writes of stop and of wrap", edge_index);

  // stop applied on core_clk, then wrap written
  traffic(0, 0);
  release_stall();
  set_control(8'h01);
  repeat (8) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, 8'h00);
  fork
    ring_quiet();
    core_reset_at(edge_index);
  join
  drain_mode = 0;
  traffic(100, 100);
  await_open(600, open);
  if (!open) begin
    fail($sformatf("%s: intake stayed closed after the release", label));
    traffic(0, 0);
    sweep_cases++;
    return;
  end

  // Fill past 2048 words and read the LOST baseline meanwhile, once the status copy
  // carries the state after the reset.
  quiet = 0;
  fork
    begin
      repeat (6) @(posedge ring_clk);
      read_lost(lost_before);
      ring_read(8'h01, status_before);
      words_at_read = written[input_epoch].size();
    end
    begin
      last = accepted_records + accepted_elements;
      for (int i = 0; i < 6000 && quiet < 100 && written[input_epoch].size() < 2048 + 96; i++) begin
        cycles(1);
        if (accepted_records + accepted_elements == last) quiet++;
        else quiet = 0;
        last = accepted_records + accepted_elements;
      end
    end
  join
  traffic(0, 0);
  if (words_at_read >= 2048)
    fail($sformatf("%s: LOST baseline read only after %0d words were written", label, words_at_read));
  if (status_before[2] !== 1'b0)
    fail($sformatf("%s: STATUS %h before the buffer filled shows a loss", label, status_before));

  // A blocked fill leaves offers waiting, so the drain is released before the next case.
  if (quiet >= 100 || written[input_epoch].size() < 2048 + 96) begin
    if (quiet >= 100)
      fail($sformatf("%s: intake stopped at %0d words written, the core side is in stop mode", label,
                     written[input_epoch].size()));
    else
      fail($sformatf("%s: %0d words written, the buffer never filled", label, written[input_epoch].size()));
    release_stall();
    sweep_cases++;
    return;
  end
  await_written(400, open);
  if (!open) fail($sformatf("%s: words still written 400 edges after intake stopped", label));
  written_words = written[input_epoch].size();

  // LOST and STATUS after the overwrite
  repeat (10) @(posedge ring_clk);
  read_lost(lost_after);
  ring_read(8'h01, status_after);
  if (status_after[2] !== 1'b1)
    fail($sformatf("%s: STATUS %h after %0d words written shows no loss", label, status_after, written_words));

  // drain released: old words, then the loss marker
  markers = markers_with_loss;
  marker_base = lost_total;
  release_stall();
  for (int i = 0; i < 600 && markers_with_loss == markers; i++) begin
    @(posedge fab_clk);
    #0.01;
  end
  if (markers_with_loss == markers) begin
    fail($sformatf("%s: no loss marker after the drain was released", label));
  end else if (drain_epoch != input_epoch) begin
    fail($sformatf("%s: loss marker taken in drain epoch %0d, buffer epoch %0d", label, drain_epoch, input_epoch));
  end else begin
    ahead = drain_pos - int'(lost_total - marker_base);
    overwritten = written_words - 2048 - ahead;
    if (overwritten <= 0)
      fail($sformatf("%s: %0d words written and %0d drained, no word overwritten", label, written_words, ahead));
    if (lost_total - marker_base != overwritten)
      fail($sformatf("%s: loss marker counts %0d words, %0d were overwritten", label, lost_total - marker_base,
                     overwritten));
    if (lost_after - lost_before != overwritten)
      fail($sformatf("%s: LOST went from %0d to %0d, %0d words were overwritten", label, lost_before, lost_after,
                     overwritten));
  end
  sweep_cases++;
endtask

// Halt set, a core reset, and halt cleared after the release.
task automatic halt_case_core();
  bit shown;
  bit open;
  logic [7:0] got;
  longint intake_before;
  int decoded;
  release_stall();
  traffic(80, 50);
  cycles(100);
  set_control(8'h02);
  poll_register(8'h01, 8'h01, 8'h01, 20, shown, got);
  if (!shown) fail($sformatf("halt set ahead of a core reset: STATUS reads %h, not halted", got));
  ready_hold_low = 1;
  core_reset(16, 0.1);

  // WPTR shows a status copy taken after the reset: the words written since, which the
  // sync item that each core's stream starts with may already have raised from 0.
  wait_wptr(8);
  poll_register(8'h01, 8'h03, 8'h03, 8, shown, got);
  if (!shown) fail($sformatf("core reset with halt set: STATUS reads %h after the release, not halted", got));
  cycles(100);
  ready_hold_low = 0;

  intake_before = accepted_records + accepted_elements;
  decoded = drain_sb.records_decoded;
  set_control(8'h00);
  await_open(600, open);
  if (!open) fail("core reset with halt set: intake stayed closed after halt was cleared");
  cycles(300);
  if (accepted_records + accepted_elements == intake_before)
    fail("core reset with halt set: nothing accepted after halt was cleared");
  if (drain_sb.epoch != input_epoch || drain_sb.records_decoded == decoded)
    fail($sformatf("core reset with halt set: no record of epoch %0d decoded from the drain after halt was cleared",
                   input_epoch));
  traffic(0, 0);
  sweep_cases++;
endtask

task automatic test_reset_wrap_core();
  int window;
  int ring_window;
  int first;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  set_control(8'h00);
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  measure_copy(window, ring_window);
  window += 8;

  beat_style = 2;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) wrap_case_core(i);
  $display("sweep: core reset at core_clk edges 1 to %0d after CONTROL writes of stop and of wrap, buffer overrun after the release, %0d cases",
           window, sweep_cases - first);

  beat_style = 0;
  halt_case_core();
  $display("case: core reset with halt set, halt cleared after the release");
  settle(8000);
endtask

// FAB_RST_N AND THE COPIES
// fab_clk holds neither CONTROL nor status, so a fab reset must leave both copies running.

// A fab reset at an edge of the copy of a CONTROL write of halt or of run.
task automatic copy_case_fab(int edge_index, logic [7:0] value);
  int start;
  bit shown;
  bit open;
  logic [7:0] got;
  repeat (4) @(posedge ring_clk);
  start = ring_out_bytes.size();
  ring_send(8'h00, 8'h00, value);
  ready_hold_low = 0;
  fork
    ring_quiet();
    fab_reset_at(edge_index);
  join
  if (value[1]) begin
    poll_register(8'h01, 8'h03, 8'h03, 8, shown, got);
    if (!shown)
      fail($sformatf("fab reset at fab_clk edge %0d after a CONTROL write of halt: STATUS reads %h, not halted", edge_index,
                     got));
    else begin
      ready_hold_low = 1;
      cycles(40);
    end
  end else begin
    await_open(600, open);
    if (!open) fail($sformatf("fab reset at fab_clk edge %0d after a CONTROL write of run: intake stayed closed", edge_index));
    poll_register(8'h01, 8'h03, 8'h02, 8, shown, got);
    if (!shown)
      fail($sformatf("fab reset at fab_clk edge %0d after a CONTROL write of run: STATUS reads %h", edge_index, got));
  end
  check_response(start, 8'h00, value & 8'h03);
  sweep_cases++;
endtask

// A fab reset at an edge of the status copy that carries a lone word's write pointer.
task automatic status_case_fab(int edge_index);
  bit shown;
  logic [7:0] got;
  cycles(30);
  offer_lone(edge_index % CORES);
  fab_reset_at(edge_index);
  poll_register(8'h06, 8'hFF, 8'(wptr_model), 8, shown, got);
  if (!shown)
    fail($sformatf("fab reset at fab_clk edge %0d after a lone record is taken: WPTR reads %h, pointer %h", edge_index, got,
                   8'(wptr_model)));
  poll_register(8'h01, 8'h03, 8'h02, 8, shown, got);
  if (!shown) fail($sformatf("fab reset at fab_clk edge %0d after a lone record is taken: STATUS reads %h", edge_index, got));
  sweep_cases++;
endtask

// A fab reset at an edge of the copy of a CONTROL write of stop, then of run, with the
// buffer full behind the stalled drain: intake stops and then goes on.
task automatic stop_case_fab(int edge_index);
  bit blocked;
  bit open;
  repeat (4) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, 8'h01);
  fork
    ring_quiet();
    fab_reset_at(edge_index);
  join
  await_block(1000, blocked);
  if (!blocked)
    fail($sformatf("fab reset at fab_clk edge %0d after a CONTROL write of stop: intake went on with the buffer full, the core side is not in stop mode",
                   edge_index));
  repeat (4) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, 8'h00);
  fork
    ring_quiet();
    fab_reset_at(edge_index);
  join
  await_open(600, open);
  if (!open)
    fail($sformatf("fab reset at fab_clk edge %0d after a CONTROL write of run: intake stayed closed with the buffer full, the core side kept stop mode",
                   edge_index));
  sweep_cases++;
endtask

task automatic test_reset_copies_fab();
  int window;
  int core_window;
  int ring_window;
  int first;
  outputs_known = 1;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);

  measure_copy(core_window, ring_window);
  window = int'($ceil(core_window * core_period / fab_period)) + 4;
  traffic(20, 10);
  first = sweep_cases;
  for (int i = 1; i <= window; i++) begin
    copy_case_fab(i, 8'h02);
    copy_case_fab(i, 8'h00);
  end
  ready_hold_low = 0;
  $display("sweep: fab reset at fab_clk edges 1 to %0d after a CONTROL write of halt and of run, %0d cases", window,
           sweep_cases - first);

  traffic(0, 0);
  cycles(100);
  measure_status(ring_window);
  window = int'($ceil(ring_window * ring_period / fab_period)) + 2;
  first = sweep_cases;
  for (int i = 1; i <= window; i++) status_case_fab(i);
  $display("sweep: fab reset at fab_clk edges 1 to %0d after a lone record is taken, WPTR read on the ring, %0d cases",
           window, sweep_cases - first);

  window = int'($ceil(core_window * core_period / fab_period)) + 4;
  fill_wrap();
  first = sweep_cases;
  for (int i = 1; i <= window; i++) stop_case_fab(i);
  $display("sweep: fab reset at fab_clk edges 1 to %0d after a CONTROL write of stop and of run, buffer full, %0d cases",
           window, sweep_cases - first);

  beat_style = 0;
  settle(8000);
endtask

// RING_RST_N AND THE STOP BIT

// A ring reset at an edge of the copy of a CONTROL write of stop, with the buffer full
// behind the stalled drain. CONTROL returns to wrap mode, so intake must go on.
task automatic stop_case_ring(int edge_index);
  bit blocked;
  bit open;
  bit shown;
  logic [7:0] got;
  set_control(8'h01);
  await_block(1000, blocked);
  if (!blocked) fail("intake went on in stop mode with the buffer full");
  repeat (4) @(posedge ring_clk);
  ring_send(8'h00, 8'h00, 8'h01);
  fork
    ring_quiet();
    ring_reset_at(edge_index);
  join
  repeat (2) @(posedge ring_clk);
  expect_read(8'h00, 8'h00);
  await_open(600, open);
  if (!open)
    fail($sformatf("ring reset at ring_clk edge %0d after a CONTROL write of stop: intake stayed closed with the buffer full, the core side kept stop mode",
                   edge_index));
  poll_register(8'h01, 8'h03, 8'h02, 8, shown, got);
  if (!shown) fail($sformatf("ring reset at ring_clk edge %0d after a CONTROL write of stop: STATUS reads %h", edge_index, got));
  sweep_cases++;
endtask

task automatic test_reset_stop_ring();
  int window;
  int core_window;
  int first;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  measure_copy(core_window, window);
  window += 2;
  fill_wrap();
  first = sweep_cases;
  for (int i = 1; i <= window; i++) stop_case_ring(i);
  $display("sweep: ring reset at ring_clk edges 1 to %0d after a CONTROL write of stop, buffer full, %0d cases", window,
           sweep_cases - first);
  beat_style = 0;
  settle(8000);
endtask

// FAB_RST_N WITH WORDS WAITING IN THE BUFFER
// Specification, Resets, fab_rst_n alone: the words in the FIFO are lost, a loss marker is the
// first word afterwards, and the buffer keeps its words. Behind the stalled drain the FIFO and
// its output register hold 9 words and N more wait in the buffer; after the marker the drain
// must give exactly those N. The FIFO's write position at the reset (words into the FIFO since
// its last flush, modulo 16) takes all 16 values, each after a short and a long idle spell,
// and the reset falls at eighths of the core_clk period.

int flush_positions [16] = '{default: 0};

task automatic fab_flush_case(int index);
  int target;
  int records;
  int idle;
  int length;
  int phase;
  int position;
  int first;
  int waiting;
  int wptr;
  int rptr;
  int taken;
  bit done;
  int markers;
  longint accepted;
  string label;

  // Lone records, a word or two each, move the write position that the 9 held words will
  // leave. Sync items may follow the last record of a core in a word of their own.
  target = index % 16;
  release_stall();
  for (int i = 0; i < 40; i++) begin
    await_written(400, done);
    for (int j = 0; j < 200 && drain_pos != written[input_epoch].size(); j++) cycles(1);
    if ((fifo_words + FLUSH_HELD) % 16 == target) break;
    lone_record(i % CORES, 4);
  end

  // Records on all four trace ports behind the stalled drain.
  drain_override = 1;
  @(negedge fab_clk);
  drain_ready = 0;
  records = $urandom_range(40, 1500);
  accepted = accepted_records;
  for (int c = 0; c < CORES; c++) begin
    trace_budget[c] = records / CORES + (c < records % CORES ? 1 : 0);
    trace_rate[c] = 100;
  end
  for (int i = 0; i < 4000 && accepted_records < accepted + records; i++) cycles(1);
  traffic(0, 0);
  for (int c = 0; c < CORES; c++) trace_budget[c] = 1 << 30;
  await_written(400, done);
  if (!done) fail($sformatf("fab reset %0d: words still written 400 edges after the last record", index));
  first = drain_pos + FLUSH_HELD;
  waiting = written[input_epoch].size() - first;
  position = (fifo_words + FLUSH_HELD) % 16;
  phase = (index < 16) ? index % 8 : (index + 4) % 8;
  length = $urandom_range(16, 26);
  idle = (index < 16) ? 50 : $urandom_range(2000, 5000);
  label = $sformatf("fab reset %0d (FIFO write position %0d, at %0d/8 of core_clk, %0d fab_clk cycles, %0d idle cycles)",
                    index, position, phase, length, idle);
  if (accepted_records != accepted + records || !all_in_buffer())
    fail($sformatf("%s: %0d of %0d records taken and in the buffer", label, accepted_records - accepted, records));
  if (fifo_words < 0 || position != target)
    fail($sformatf("%s: FIFO write position %0d, %0d wanted", label, position, target));

  // Idle cores; on a long spell WPTR - RPTR, read over the ring, gives N.
  if (index < 16) begin
    cycles(idle);
  end else begin
    fork
      cycles(idle);
      begin
        repeat (40) @(posedge ring_clk);
        read_pointer(8'h06, wptr);
        read_pointer(8'h08, rptr);
        if (wptr != wptr_model % 2048 || (wptr - rptr + 2048) % 2048 != waiting)
          fail($sformatf("%s: WPTR %0d and RPTR %0d, with %0d words written and %0d taken; the FIFO and its output register should hold %0d",
                         label, wptr, rptr, wptr_model, drain_pos, FLUSH_HELD));
      end
    join
  end

  // The reset, then the drain always ready: the marker, then the N words from the buffer.
  flush_positions[position]++;
  floor_low = first;
  floor_high = first;
  floor_pending = 1;
  floor_cases++;
  taken = words_taken;
  markers = zero_markers;
  fab_reset(length, phase * core_period / 8.0 + 0.005, 1);
  release_stall();
  wait_marker(markers, 400);
  drain_quiet();
  $display("%s: %0d records, %0d words waited in the buffer, %0d came after the flush marker", label, records, waiting,
           words_taken - taken);
  if (words_taken - taken != waiting)
    fail($sformatf("%s: %0d words waited in the buffer, the drain gave %0d after the flush marker", label, waiting,
                   words_taken - taken));
  if (zero_markers != markers + 1)
    fail($sformatf("%s: %0d flush markers, one expected", label, zero_markers - markers));
  if (drain_pos != written[input_epoch].size())
    fail($sformatf("%s: drain reached word %0d of %0d", label, drain_pos, written[input_epoch].size()));
endtask

task automatic test_fab_flush();
  int missing;
  drain_mode = 1;
  record_style = 0;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  if (fifo_words < 0) begin
    fab_reset(16, 0.1);
    cycles(300);
  end
  for (int i = 0; i < 32; i++) fab_flush_case(i);
  missing = 0;
  foreach (flush_positions[p]) if (flush_positions[p] == 0) missing++;
  if (missing != 0) fail($sformatf("%0d of 16 FIFO write positions never met a fab reset", missing));
  if (floor_checks != floor_cases)
    fail($sformatf("%0d of %0d cases took a word to check against the flush floor", floor_checks, floor_cases));
  $display("sweep: fab reset with words waiting in the buffer, FIFO write positions 0 to 15, %0d cases", floor_cases);
  settle(4000);
endtask

// WRAP MODE UNDER OVERLOAD
// Specification, Trace buffer and loss, wrap mode; interface notes, Requests that meet: the
// writes go ahead of a drain read, which waits at most every other cycle at full rate. Four
// cores offer 90-bit records, the drain always ready at the rated clocks. With the buffer
// full the drain must keep taking a buffer word or a loss marker in nearly every cycle, and
// the words written, taken and lost must add up.

// Offers records at percent on every core, the buffer full, and measures from one loss marker
// taken to the first one taken window cycles later. Each loss leaves the buffer full, so the
// words written between the two losses are those between the drain's positions after the two
// markers: the buffer words taken and the words that the markers count. The position after a
// marker plus 2047 is the last word written in the loss's cycle, which gives the span on the
// writer's side. In every window the words must add up, the drain must take a buffer word or
// a marker at 97% or more of its cycles, and at least one buffer word for each marker, since a
// read after a loss goes with its marker. With share set, the writes must be about 10% above
// the drain's rate, and the drain must give at least 0.5 buffer words a cycle.
task automatic await_loss_marker(string label);
  int markers;
  markers = markers_with_loss;
  for (int i = 0; i < 20000 && markers_with_loss == markers; i++) begin
    @(posedge fab_clk);
    #0.01;
  end
  if (markers_with_loss == markers) fail($sformatf("%s: no loss marker within 20,000 fab_clk cycles", label));
endtask

task automatic overload_window(string label, int percent, int window, bit share);
  int back;
  int pos0;
  int words;
  real drain_rate;
  real excess;
  real rate;
  real lost_share;
  real load;
  real busy;
  longint cycle0;
  longint taken;
  longint markers;
  longint lost;
  longint span;
  back = 2048 - 1;
  drain_rate = core_period / fab_period;
  traffic(percent, 0);
  cycles(2000);
  await_loss_marker(label);
  pos0 = drain_pos;
  cycle0 = core_cycle;
  taken = words_taken;
  markers = markers_with_loss;
  lost = lost_total;
  cycles(window);
  await_loss_marker(label);
  process_log();
  words = drain_pos - pos0;
  taken = words_taken - taken;
  markers = markers_with_loss - markers;
  lost = lost_total - lost;
  cycle0 = core_cycle - cycle0;
  if (drain_epoch != input_epoch || pos0 + back < 0 || drain_pos + back >= written_cycle[input_epoch].size()) begin
    fail($sformatf("%s: loss markers at words %0d and %0d, %0d words written", label, pos0, drain_pos,
                   written_cycle[input_epoch].size()));
    return;
  end
  span = written_cycle[input_epoch][drain_pos + back] - written_cycle[input_epoch][pos0 + back];
  excess = real'(words) - drain_rate * span;
  load = real'(words) / (drain_rate * span);
  rate = real'(taken) / cycle0;
  lost_share = real'(lost) / words;
  $display("%s, records offered at %0d%%, buffer full: %0d words written in %0d cycles (%0.3f a cycle, %0.2f times the drain's %0.2f), %0d lost in %0d loss markers (%0.1f%%; %0.0f written beyond the drain's rate); the drain took %0d buffer words in %0d cycles (%0.3f a cycle)",
           label, percent, words, span, real'(words) / span, load, drain_rate, lost, markers, 100.0 * lost_share, excess,
           taken, cycle0, rate);
  busy = real'(taken + markers) / (drain_rate * cycle0);
  $display("%s, records offered at %0d%%: the drain took a buffer word or a marker at %0.1f%% of its cycles, %0.2f buffer words for each marker",
           label, percent, 100.0 * busy, markers > 0 ? real'(taken) / markers : 0.0);
  if (taken + lost != words)
    fail($sformatf("%s: %0d buffer words and %0d lost make no %0d words written", label, taken, lost, words));
  if (excess <= 0) fail($sformatf("%s: %0d words written in %0d cycles, no overload", label, words, span));
  if (busy < 0.97)
    fail($sformatf("%s: the drain took a word at %0.1f%% of its cycles with the buffer full", label, 100.0 * busy));
  if (taken < markers)
    fail($sformatf("%s: %0d buffer words for %0d loss markers", label, taken, markers));
  if (share && (load < 1.05 || load > 1.15))
    fail($sformatf("%s: writes %0.2f times the drain's rate, not about 10%% above it", label, load));
  if (share && rate < 0.5)
    fail($sformatf("%s: with the buffer full the drain gave %0.3f buffer words a cycle, below 0.5", label, rate));
endtask

task automatic test_wrap_overload();
  longint fill;
  longint lost_register;
  drain_mode = 1;
  record_style = 4;
  beat_style = 0;
  wait_status(8'h02, 8'h02, 20);
  cycles(200);
  fill = core_cycle;
  traffic(50, 0);
  for (int i = 0; i < 40000 && markers_with_loss == 0; i++) cycles(1);
  if (markers_with_loss == 0) fail("no loss marker after 40,000 cycles of overload");
  $display("wrap overload: first loss marker taken after %0d cycles", core_cycle - fill);
  overload_window("wrap overload", 50, 10000, 0);
  // At 27% the writes are about 0.74 words a cycle.
  overload_window("wrap overload", 27, 30000, 1);
  settle(8000);
  repeat (40) @(posedge ring_clk);
  read_lost(lost_register);
  if (lost_register != lost_total) fail($sformatf("LOST reads %0d, markers counted %0d", lost_register, lost_total));
endtask

// THROUGHPUT
// Requirements, Throughput: one record per core per cycle, and a 64-element gather absorbed
// at one address per lane per cycle from all four cores at once; Specification, Data flow:
// LANES of 2 and 4 give one address per lane per cycle. After a warm-up each core's ports are
// counted over a window, in which every cycle must take what the offers allow. Wrap mode,
// rated clocks, the drain always ready.
task automatic rate_window(string label, int window, int want_records);
  for (int c = 0; c < CORES; c++) begin
    window_core_records[c] = 0;
    window_core_elements[c] = 0;
  end
  window_from = core_cycle + 200;
  window_to = window_from + window;
  while (core_cycle <= window_to) cycles(1);
  for (int c = 0; c < CORES; c++) begin
    $display("%s, LANES %0d: core %0d took %0d records and %0d addresses in %0d cycles (%0.3f address per lane per cycle)",
             label, lanes, c, window_core_records[c], window_core_elements[c], window,
             real'(window_core_elements[c]) / (window * lanes));
    if (window_core_elements[c] != longint'(window) * lanes)
      fail($sformatf("%s: core %0d took %0d addresses in %0d cycles, %0d at one per lane per cycle", label, c,
                     window_core_elements[c], window, window * lanes));
    if (want_records >= 0 && window_core_records[c] != want_records)
      fail($sformatf("%s: core %0d took %0d records in %0d cycles, %0d offered", label, c, window_core_records[c], window,
                     want_records));
  end
endtask

// Back-to-back 64-element gathers, each with its record: the longest mask code (147 bits) and
// eight beats whose symbols are all 53 bits.
task automatic test_rate_gathers();
  drain_mode = 1;
  record_style = 3;
  beat_style = 3;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  gather_records = 1;
  for (int c = 0; c < CORES; c++) begin
    trace_budget[c] = 0;
    trace_rate[c] = 100;
    addr_rate[c] = 100;
  end
  rate_window("64-element gathers", 6400, 6400 * lanes / 64);
  traffic(0, 0);
  cycles(40);
  gather_records = 0;
  for (int c = 0; c < CORES; c++) trace_budget[c] = 1 << 30;
  settle(8000);
endtask

// Back-to-back beats of eight addresses, every symbol 53 bits, no records.
task automatic test_rate_addresses();
  drain_mode = 1;
  beat_style = 3;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  traffic(0, 100);
  rate_window("beats of 53-bit symbols", 3200, 0);
  settle(8000);
endtask

// A 147-bit record in every cycle and back-to-back beats of one constant stride of 4,096.
task automatic test_rate_stride();
  drain_mode = 1;
  record_style = 3;
  beat_style = 4;
  wait_status(8'h02, 8'h02, 20);
  cycles(100);
  for (int c = 0; c < CORES; c++) gather_address[c] = {16'($urandom), $urandom};
  traffic(100, 100);
  rate_window("147-bit records and strided beats", 4000, 4000);
  settle(8000);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "latency": test_latency();
    "gathers": begin
      test_gathers();
      test_rate_gathers();
      test_rate_addresses();
      test_rate_stride();
    end
    "wrap": begin
      test_wrap();
      test_wrap_overload();
    end
    "stop": test_stop();
    "halt": test_halt();
    "backpressure": test_backpressure();
    "ring": test_ring();
    "reset_core": begin
      test_reset_core();
      test_reset_handshake_core();
      test_reset_stop_core();
      test_reset_wrap_core();
    end
    "reset_fab_ring": begin
      test_reset_fab_ring();
      test_reset_handshake_fab();
      test_reset_handshake_ring();
      test_reset_copies_fab();
      test_reset_stop_ring();
      test_fab_flush();
    end
    "reset_sweep": test_reset_sweep();
    "mixed": test_mixed();
    "fab_flush": test_fab_flush();
    "wrap_overload": test_wrap_overload();
    "rate_gathers": test_rate_gathers();
    "rate_addresses": test_rate_addresses();
    "rate_stride": test_rate_stride();
    default: fail($sformatf("no test named %s", name));
  endcase
endtask
