`timescale 1ns/1ps
`include "vte_tb_pkg.svh"

module vte_tb;
  import vte_model_pkg::*;
  import vte_tb_pkg::*;

  // LANES of vte: 2, the value built. make bench-lanes4 builds vte at 4 from outside the
  // bench and passes +lanes=4.
  int lanes = 2;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic fab_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic ring_rst_n = 0;
  realtime half_core = 0.34;

  always #(half_core) core_clk = ~core_clk;
  always #0.5 fab_clk = ~fab_clk;
  always #2.5 ring_clk = ~ring_clk;

  // PORTS
  logic         trace_valid [CORES];
  logic         trace_ready [CORES];
  logic [63:0]  trace_tag   [CORES];
  logic [7:0]   trace_vlen  [CORES];
  logic [63:0]  trace_pred  [CORES];
  logic [7:0]   trace_type  [CORES];
  logic         addr_valid  [CORES];
  logic         addr_ready  [CORES];
  logic [383:0] addr_data   [CORES];
  logic [3:0]   addr_count  [CORES];
  logic         drain_valid;
  logic         drain_ready = 0;
  logic [255:0] drain_data;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data = 0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  `define VTE_CPU(n) \
    .cpu``n``_trace_valid (trace_valid[n]), \
    .cpu``n``_trace_ready (trace_ready[n]), \
    .cpu``n``_trace_tag   (trace_tag[n]), \
    .cpu``n``_trace_vlen  (trace_vlen[n]), \
    .cpu``n``_trace_pred  (trace_pred[n]), \
    .cpu``n``_trace_type  (trace_type[n]), \
    .cpu``n``_addr_valid  (addr_valid[n]), \
    .cpu``n``_addr_ready  (addr_ready[n]), \
    .cpu``n``_addr_data   (addr_data[n]), \
    .cpu``n``_addr_count  (addr_count[n]),

  vte dut (
    `VTE_CPU(0)
    `VTE_CPU(1)
    `VTE_CPU(2)
    `VTE_CPU(3)
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // TRAFFIC SETTINGS
  int trace_rate [CORES] = '{default: 0};  // percent of cycles with a new record
  int addr_rate  [CORES] = '{default: 0};  // percent of cycles with a new beat
  int trace_budget [CORES] = '{default: 1 << 30};
  int addr_budget  [CORES] = '{default: 1 << 30};
  longint window_from = -1;
  longint window_to = -1;
  longint window_records = 0;
  longint window_elements = 0;
  longint window_core_records [CORES] = '{default: 0};
  longint window_core_elements [CORES] = '{default: 0};
  int record_style = 0;       // 0 random, 1 full predicate, 2 mask coder sweep, 3 longest literal mask,
                              // 4 vlen 64 with a predicate of all ones or all zeros
  int beat_style = 0;         // 0 mixed, 1 strided gather of 8, 2 longest deltas, 3 eight deltas of seven groups,
                              // 4 eight elements of one constant stride
  logic [47:0] beat_stride = 48'd4096;  // the stride of beat style 4
  bit gather_records = 0;     // every eighth beat offered on a core brings a record to offer on its trace port
  int beats_offered [CORES] = '{default: 0};
  int drain_mode = 1;         // 0 stalled, 1 always ready, 2 random, 3 long stalls
  int drain_percent = 50;
  bit drain_override = 0;     // a test drives drain_ready itself
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint ring_cycle = 0;
  longint accepted_records = 0;
  longint accepted_elements = 0;
  logic [47:0] gather_address [CORES] = '{default: '0};
  int gather_beat [CORES] = '{default: 0};
  string test_name;

  // CHECK SETTINGS
  bit checks_on = 0;          // outputs are judged once reset has acted
  bit forbid_intake = 0;      // no port may accept
  int core_reset_edges = -1;  // core_clk edges since core_rst_n fell
  int core_release_edges = -1;
  int fab_reset_edges = -1;
  int ring_reset_edges = -1;
  bit expect_flush_marker = 0;  // the next drain word must be a loss marker with count 0
  int flush_floor = -1;       // lowest written index allowed after a flush marker
  int flushes_open = 0;       // core and fab resets since the drain last gave a buffer word
  bit drain_switch_pending = 0;  // a core reset: the next flush marker starts the new epoch
  bit drain_held_word = 0;    // a word was presented when the core reset fell
  bit switch_search = 0;      // a fab flush may follow the core flush, so the new epoch may start at any word
  bit early_marker_old = 0;   // a marker taken during a core reset ends an earlier flush, not this one
  logic [255:0] drain_held_data = '0;
  int markers_with_loss = 0;
  longint lost_total = 0;
  int ports_idle = 0;         // core_clk edges with every valid low
  bit slices_quiet = 0;       // ports idle for 30 edges and every transfer in the buffer
  bit wake_check = 0;         // intake is open: a sleeping slice must wake in one cycle
  logic [1:0] wake_port [CORES] = '{default: 2'b00};

  // TRACES
  bit ring_trace = 0;
  bit word_trace = 0;
  bit drain_trace = 0;

  // A flush loses at most the words of the FIFO and its output register.
  localparam int FLUSH_HELD = 9;

  // BUFFER LOG
  int log_next = 0;
  int wptr_model = 0;
  logic [255:0] written [EPOCHS][$];
  int written_word [EPOCHS][$];   // buffer decoder word index of each written word
  longint written_cycle [EPOCHS][$];  // core_clk cycle in which each word was written
  int name_key [string];
  scoreboard buffer_sb;
  scoreboard drain_sb;
  int drain_epoch = 0;
  int drain_pos = 0;
  bit drain_search = 0;

  function automatic int macro_key(string s);
    int numbers [2];
    int found;
    int i;
    int value;
    int scale;
    if (name_key.exists(s)) return name_key[s];
    found = 0;
    i = s.len() - 1;
    while (i >= 0 && found < 2) begin
      if (s[i] >= "0" && s[i] <= "9") begin
        value = 0;
        scale = 1;
        while (i >= 0 && s[i] >= "0" && s[i] <= "9") begin
          value += (s[i] - "0") * scale;
          scale *= 10;
          i--;
        end
        numbers[found] = value;
        found++;
      end else begin
        i--;
      end
    end
    if (found < 2 || numbers[1] > 7 || numbers[0] > 3) begin
      fail($sformatf("macro instance name %s gives no bank and macro", s));
      name_key[s] = 0;
      return 0;
    end
    name_key[s] = numbers[1] * 4 + numbers[0];
    return name_key[s];
  endfunction

  function automatic void process_log();
    realtime t;
    logic [255:0] data [8];
    int row [8];
    int have [8];
    int key;
    int bank;
    int count;
    int w;
    while (log_next < vte_sram_log_pkg::writes.size() && vte_sram_log_pkg::writes[log_next].sim_time < $realtime) begin
      t = vte_sram_log_pkg::writes[log_next].sim_time;
      for (int b = 0; b < 8; b++) have[b] = 0;
      while (log_next < vte_sram_log_pkg::writes.size() && vte_sram_log_pkg::writes[log_next].sim_time == t) begin
        key = macro_key(vte_sram_log_pkg::writes[log_next].instance_name);
        bank = key / 4;
        if (have[bank] != 0 && row[bank] != vte_sram_log_pkg::writes[log_next].row)
          fail($sformatf("bank %0d macros written at rows %0d and %0d in one edge", bank, row[bank],
                         vte_sram_log_pkg::writes[log_next].row));
        if ((have[bank] >> (key % 4)) & 1) fail($sformatf("bank %0d macro %0d written twice in one edge", bank, key % 4));
        have[bank] |= 1 << (key % 4);
        row[bank] = vte_sram_log_pkg::writes[log_next].row;
        data[bank][64 * (key % 4) +: 64] = vte_sram_log_pkg::writes[log_next].data;
        log_next++;
      end
      count = 0;
      for (int b = 0; b < 8; b++) if (have[b] != 0) count++;
      for (int k = 0; k < count; k++) begin
        w = (wptr_model + k) % 2048;
        bank = w % 8;
        if (have[bank] != 4'hF) begin
          fail($sformatf("word %0d: bank %0d written with macro mask %b, writes of one edge must fill consecutive banks",
                         w, bank, have[bank]));
          continue;
        end
        if (row[bank] != (w / 8) % 256) fail($sformatf("word %0d written at row %0d", w, row[bank]));
        if ($isunknown(data[bank])) fail($sformatf("word %0d written with unknown bits: %h", w, data[bank]));
        if (word_trace) $display("write %0.3f word %0d: %h", t, w, data[bank]);
        written[input_epoch].push_back(data[bank]);
        written_word[input_epoch].push_back(buffer_sb.decoder.words_in);
        written_cycle[input_epoch].push_back(core_cycle);
        buffer_sb.decoder.push_word(data[bank], t);
      end
      wptr_model += count;
      buffer_sb.poll();
    end
  endfunction

  // CORE PORTS
  int sweep_step [CORES] = '{default: 0};
  int sweep_length [CORES] = '{default: 0};

  // Sets count distinct run boundaries in bits low to high of edges.
  function automatic void place_edges(ref logic [63:0] edges, input int low, input int high, input int count);
    int bit_index;
    if (low < 1) low = 1;
    if (count > high - low + 1) count = high - low + 1;
    for (int placed = 0; placed < count && high >= low; ) begin
      bit_index = $urandom_range(low, high);
      if (!edges[bit_index]) begin
        edges[bit_index] = 1'b1;
        placed++;
      end
    end
  endfunction

  // Predicates for the mask coder, with the active length and run boundaries placed
  // group by group. The steps walk every group with every boundary count in it and
  // every count of boundaries ahead of it, and then every vector length with 1 to 10
  // runs spread over the whole predicate or clustered in one place.
  function automatic record_t sweep_record(int c);
    record_t r;
    logic [63:0] edges;
    int step;
    int group;
    int in_group;
    int ahead;
    int behind;
    int n;
    int runs;
    int top;
    int window;
    r = random_record();
    r.pred = {$urandom, $urandom};
    edges = '0;
    step = sweep_step[c];
    sweep_step[c] = (sweep_step[c] + 1) % 352;
    if (step < 288) begin
      group = step / 36;
      step = step % 36;
      in_group = 0;
      while (step >= 8 - in_group) begin
        step -= 8 - in_group;
        in_group++;
      end
      ahead = step;
      if (ahead > 8 * group - 1) ahead = (group == 0) ? 0 : 8 * group - 1;
      behind = $urandom_range(0, 7 - in_group - ahead);
      if (in_group == 0 && behind == 0 && group < 7) behind = 1;
      if (group == 7) behind = 0;
      place_edges(edges, 1, 8 * group - 1, ahead);
      place_edges(edges, 8 * group, 8 * group + 7, in_group);
      place_edges(edges, 8 * group + 8, 63, behind);
      top = 0;
      for (int i = 0; i < 64; i++) if (edges[i]) top = i;
      n = ($urandom_range(0, 1) == 0) ? 64 : $urandom_range(top + 1, 64);
    end else begin
      n = sweep_length[c] + 1;
      sweep_length[c] = (sweep_length[c] + 1) % 64;
      runs = $urandom_range(1, 10);
      if (runs > n) runs = n;
      if (runs - 1 <= 7 && $urandom_range(0, 1) == 0) begin
        window = $urandom_range(1, n - 1 > 0 ? n - 1 : 1);
        place_edges(edges, window - 7 > 1 ? window - 7 : 1, window, runs - 1);
        for (int i = 0; i < 64; i++) if (i < n && edges[i]) runs--;
        place_edges(edges, 1, n - 1, runs - 1);
      end else begin
        place_edges(edges, 1, n - 1, runs - 1);
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (i >= n) break;
      r.pred[i] = (i == 0) ? r.pred[0] : r.pred[i - 1] ^ edges[i];
    end
    r.vlen = (n == 64 && $urandom_range(0, 3) == 0) ? 8'($urandom_range(65, 255)) : 8'(n % 64);
    return r;
  endfunction

  function automatic record_t next_record(int c);
    record_t r;
    r = random_record();
    if (record_style == 1) begin
      r.vlen = 8'd64;
      r.pred = '1;
    end else if (record_style == 3) begin
      r.vlen = 8'd64;
      r.pred = 64'h5555_5555_5555_5555 << $urandom_range(0, 1);
    end else if (record_style == 4) begin
      r.vlen = 8'd64;
      r.pred = ($urandom_range(0, 1) == 0) ? '0 : '1;
    end else if (record_style == 2 || $urandom_range(0, 1) == 0) begin
      r = sweep_record(c);
    end
    return r;
  endfunction

  function automatic beat_t next_beat(int c);
    beat_t b;
    logic [47:0] previous;
    logic [47:0] delta;
    int style;
    b.addr = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom};
    b.count = 4'($urandom);
    case (beat_style)
      1: begin
        if (gather_beat[c] == 0) gather_address[c] = {16'($urandom), $urandom} & ~48'h7;
        b.count = 4'd8;
        for (int j = 0; j < 8; j++) begin
          b.addr[48 * j +: 48] = gather_address[c];
          gather_address[c] += 48'd8;
        end
        gather_beat[c] = (gather_beat[c] + 1) % 8;
      end
      2: begin
        previous = gather_address[c];
        for (int j = 0; j < 8; j++) begin
          previous = random_address(previous, $urandom_range(0, 2) == 2 ? 4 : $urandom_range(0, 1));
          b.addr[48 * j +: 48] = previous;
        end
        gather_address[c] = previous;
      end
      3: begin
        previous = gather_address[c];
        b.count = 4'd8;
        for (int j = 0; j < 8; j++) begin
          delta = {2'b01, 14'($urandom), $urandom};
          previous += $urandom_range(0, 1) ? delta : -delta;
          b.addr[48 * j +: 48] = previous;
        end
        gather_address[c] = previous;
      end
      4: begin
        b.count = 4'd8;
        for (int j = 0; j < 8; j++) begin
          gather_address[c] += beat_stride;
          b.addr[48 * j +: 48] = gather_address[c];
        end
      end
      default: begin
        previous = gather_address[c];
        style = $urandom_range(0, 5);
        for (int j = 0; j < 8; j++) begin
          previous = random_address(previous, $urandom_range(0, 2) == 0 ? $urandom_range(0, 5) : style);
          b.addr[48 * j +: 48] = previous;
        end
        gather_address[c] = previous;
      end
    endcase
    return b;
  endfunction

  function automatic void accept_beat(int c, beat_t b);
    beat_t stored;
    stored = b;
    stored.count = 4'(beat_elements(b.count));
    for (int j = stored.count; j < 8; j++) stored.addr[48 * j +: 48] = '0;
    acc_beat[c].push_back(stored);
    acc_beat_start[c].push_back(elem_total[c]);
    elem_total[c] += stored.count;
    accepted_elements += stored.count;
    if (core_cycle >= window_from && core_cycle < window_to) begin
      window_elements += stored.count;
      window_core_elements[c] += stored.count;
    end
  endfunction

  function automatic bit all_in_buffer();
    for (int c = 0; c < CORES; c++)
      if (buffer_sb.rec_index[c] != acc_rec[c].size() || buffer_sb.beat_index[c] != acc_beat[c].size()) return 0;
    return 1;
  endfunction

  always @(posedge core_clk) begin
    record_t r;
    beat_t b;
    bit quiet_before;
    bit any_valid;
    core_cycle++;
    sweep_checks_core();

    // SLEEPING SLICES
    // A slice loads ready from the same condition as its gate enable, so an empty
    // slice with idle ports holds ready low and raises it one cycle after valid.
    quiet_before = slices_quiet;
    any_valid = 0;
    for (int c = 0; c < CORES; c++) any_valid |= trace_valid[c] || addr_valid[c];
    if (any_valid || core_rst_n == 0) ports_idle = 0;
    else ports_idle++;
    slices_quiet = checks_on && ports_idle >= 30 && all_in_buffer();
    for (int c = 0; c < CORES; c++) begin
      if (slices_quiet && (trace_ready[c] === 1'b1 || addr_ready[c] === 1'b1))
        fail($sformatf("core %0d ready high (trace %b, address %b) after %0d idle cycles with nothing in flight", c,
                       trace_ready[c], addr_ready[c], ports_idle));
      if (wake_check && wake_port[c] != 2'b00) begin
        if ((wake_port[c][0] && trace_ready[c] !== 1'b1) || (wake_port[c][1] && addr_ready[c] !== 1'b1))
          fail($sformatf("core %0d ready (trace %b, address %b) not high one cycle after valid rose on a sleeping slice",
                         c, trace_ready[c], addr_ready[c]));
        wake_port[c] = 2'b00;
      end
      if (wake_check && quiet_before && (trace_valid[c] || addr_valid[c])) begin
        if (trace_ready[c] === 1'b1 || addr_ready[c] === 1'b1)
          fail($sformatf("core %0d ready high as valid rises on a sleeping slice", c));
        wake_port[c] = {addr_valid[c], trace_valid[c]};
      end
    end

    // The stitched netlist drives each chain's last flop here, so only the level is judged.
    if (checks_on && $isunknown(scan_out)) fail($sformatf("scan_out is %b in functional mode", scan_out));
    if (core_rst_n == 0) core_reset_edges++;
    if (core_rst_n == 1 && core_release_edges >= 0) core_release_edges++;
    for (int c = 0; c < CORES; c++) begin
      if (checks_on && ($isunknown(trace_ready[c]) || $isunknown(addr_ready[c])))
        fail($sformatf("core %0d ready is unknown", c));
      if (trace_ready[c] === 1'b1 || addr_ready[c] === 1'b1)
        if (core_reset_edges >= 4 || (core_release_edges >= 0 && core_release_edges <= 3))
          fail($sformatf("core %0d ready high at edge %0d of core reset or %0d after release", c, core_reset_edges,
                         core_release_edges));
      if (forbid_intake && ((trace_valid[c] && trace_ready[c] === 1'b1) || (addr_valid[c] && addr_ready[c] === 1'b1)))
        fail($sformatf("core %0d accepted a transfer while intake is closed", c));

      // trace port
      if (trace_valid[c] && trace_ready[c] === 1'b1) begin
        r.tag = trace_tag[c];
        r.vlen = trace_vlen[c];
        r.pred = trace_pred[c];
        r.rtype = trace_type[c];
        acc_rec[c].push_back(r);
        acc_rec_time[c].push_back($realtime);
        accepted_records++;
        if (core_cycle >= window_from && core_cycle < window_to) begin
          window_records++;
          window_core_records[c]++;
        end
        trace_valid[c] <= 0;
      end
      if (!trace_valid[c] || trace_ready[c] === 1'b1) begin
        if (trace_budget[c] > 0 && $urandom_range(1, 100) <= trace_rate[c]) begin
          trace_budget[c]--;
          r = next_record(c);
          trace_valid[c] <= 1;
          trace_tag[c] <= r.tag;
          trace_vlen[c] <= r.vlen;
          trace_pred[c] <= r.pred;
          trace_type[c] <= r.rtype;
        end else begin
          trace_valid[c] <= 0;
        end
      end

      // address port
      if (addr_valid[c] && addr_ready[c] === 1'b1) begin
        b.addr = addr_data[c];
        b.count = addr_count[c];
        accept_beat(c, b);
      end
      if (!addr_valid[c] || addr_ready[c] === 1'b1) begin
        if (addr_budget[c] > 0 && $urandom_range(1, 100) <= addr_rate[c]) begin
          addr_budget[c]--;
          b = next_beat(c);
          if (gather_records && beats_offered[c] % 8 == 0) trace_budget[c]++;
          beats_offered[c]++;
          addr_valid[c] <= 1;
          addr_data[c] <= b.addr;
          addr_count[c] <= b.count;
        end else begin
          addr_valid[c] <= 0;
        end
      end
    end
  end

  always @(negedge core_clk) if (checks_on) process_log();

  // DRAIN
  int stall_left = 0;

  function automatic void drain_accept(logic [255:0] word);
    bit marker;
    int found;
    int skip_limit;
    marker = word[15:8] == 8'd254;
    // Old words may still leave the FIFO until the flush of a core reset takes effect.
    if (drain_switch_pending) begin
      if (drain_held_word) begin
        drain_held_word = 0;
        if (word != drain_held_data) fail("word presented at the core reset changed before it was taken");
      end else if (marker && word[47:16] == 0) begin
        if (drain_trace) $display("drain %0.3f: %h starts epoch %0d", $realtime, word, input_epoch);
        drain_switch_pending = early_marker_old && core_rst_n == 0;
        expect_flush_marker = 0;
        drain_epoch = input_epoch + (core_rst_n == 0 && !early_marker_old ? 1 : 0);
        drain_sb.start_epoch(drain_epoch);
        drain_pos = 0;
        drain_search = 0;
        if (!switch_search && !drain_switch_pending) return;
      end
    end
    if (expect_flush_marker) begin
      expect_flush_marker = 0;
      if (!marker || word[47:16] != 0) fail($sformatf("first drain word after a fab reset is %h, not a flush marker", word));
    end
    if (marker) begin
      if (word[47:16] == 0) begin
        drain_search = 1;
      end else begin
        drain_pos += word[47:16];
        markers_with_loss++;
        lost_total += word[47:16];
      end
    end else begin
      if (drain_search) begin
        found = -1;
        for (int i = (flush_floor > drain_pos ? flush_floor : drain_pos); i < written[drain_epoch].size(); i++)
          if (written[drain_epoch][i] == word) begin
            found = i;
            break;
          end
        // Each flush loses the words of the FIFO and its output register (Specification, Resets).
        // Once the writer has reached an untaken word, a loss may also have passed the words
        // before the buffer's oldest word.
        skip_limit = drain_pos;
        if (written[drain_epoch].size() - 2048 > drain_pos) skip_limit = written[drain_epoch].size() - 2048;
        skip_limit += FLUSH_HELD * (flushes_open > 1 ? flushes_open : 1);
        if (found < 0) fail($sformatf("drain word %h after a flush is no word written since the flush", word));
        else if (found > skip_limit)
          fail($sformatf("drain word after a flush is buffer word %0d, %0d words past word %0d, more than the %0d that %0d flushes and any overrun lose",
                         found, found - drain_pos, drain_pos, skip_limit - drain_pos, flushes_open));
        if (found >= 0) drain_pos = found;
        drain_search = 0;
        flush_floor = -1;
      end else if (drain_pos >= written[drain_epoch].size() || written[drain_epoch][drain_pos] != word) begin
        fail($sformatf("drain word %h differs from buffer word %0d of epoch %0d", word, drain_pos, drain_epoch));
      end
      if (drain_pos < written_word[drain_epoch].size())
        drain_sb.word_map[drain_sb.decoder.words_in] = written_word[drain_epoch][drain_pos];
      drain_pos++;
      flushes_open = 0;
    end
    if (drain_trace) $display("drain %0.3f: %h", $realtime, word);
    drain_sb.decoder.push_word(word, $realtime);
    drain_sb.poll();
  endfunction

  always @(posedge fab_clk) begin
    fab_cycle++;
    sweep_checks_fab();
    if (fab_rst_n == 0) fab_reset_edges++;
    if (checks_on) process_log();
    if (checks_on && $isunknown(drain_valid)) fail("drain_valid unknown");
    if (fab_reset_edges >= 4 && drain_valid === 1'b1) fail($sformatf("drain_valid high at edge %0d of fab reset", fab_reset_edges));
    if (drain_held_word && drain_switch_pending && drain_valid === 1'b1 && drain_data != drain_held_data)
      fail("drain_data changed during a core reset before drain_ready");
    if (drain_held_word && drain_switch_pending && drain_valid !== 1'b1)
      fail("drain_valid withdrawn during a core reset before drain_ready");
    if (checks_on && drain_valid === 1'b1 && drain_ready) begin
      if ($isunknown(drain_data)) fail("drain_data unknown");
      else drain_accept(drain_data);
    end
    if (!drain_override) begin
      case (drain_mode)
        0: drain_ready <= 0;
        1: drain_ready <= 1;
        2: drain_ready <= $urandom_range(1, 100) <= drain_percent;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            drain_ready <= 0;
          end else begin
            drain_ready <= 1;
            if ($urandom_range(0, 19) == 0) stall_left = $urandom_range(20, 400);
          end
        end
      endcase
    end
  end

  // RING
  logic [7:0] ring_out_bytes [$];
  longint ring_out_cycle [$];
  longint ring_in_cycle [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    sweep_checks_ring();
    if (ring_rst_n == 0) ring_reset_edges++;
    if (checks_on && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (ring_reset_edges >= 4 && ring_out_valid === 1'b1) fail("ring_out_valid high during ring reset");
    if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid))
      $display("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (ring_out_valid === 1'b1) begin
      ring_out_bytes.push_back(ring_out_data);
      ring_out_cycle.push_back(ring_cycle);
    end
    if (ring_in_valid && ring_rst_n) ring_in_cycle.push_back(ring_cycle);
  end

  // HANDSHAKE SWEEP CHECKS
  bit ready_hold_low = 0;     // every ready must stay low
  bit outputs_known = 0;      // data outputs are judged whenever their valid is high
  int zero_markers = 0;       // zero-count loss markers taken from the drain
  int words_taken = 0;        // other drain words taken
  bit floor_pending = 0;      // the next buffer word taken must have an index of this epoch within the floor
  int floor_low = 0;
  int floor_high = -1;        // -1 for no upper bound
  int floor_checks = 0;
  int floor_index = 0;
  int fifo_words = -1;        // words into the FIFO since its last flush: those taken since a count-0 marker, or -1

  function automatic void sweep_checks_core();
    if (ready_hold_low)
      for (int c = 0; c < CORES; c++)
        if (trace_ready[c] !== 1'b0 || addr_ready[c] !== 1'b0)
          fail($sformatf("core %0d ready (trace %b, address %b) while CONTROL holds halt", c, trace_ready[c],
                         addr_ready[c]));
  endfunction

  function automatic void sweep_checks_fab();
    if (outputs_known && drain_valid === 1'b1 && $isunknown(drain_data))
      fail($sformatf("drain_data has unknown bits while presented: %h", drain_data));
    if (!checks_on || drain_valid !== 1'b1 || drain_ready !== 1'b1 || $isunknown(drain_data)) return;
    if (drain_data[15:8] == 8'd254 && drain_data[47:16] == 0) fifo_words = 1;
    else if (fifo_words >= 0) fifo_words++;
    if (drain_data[15:8] == 8'd254) begin
      if (drain_data[47:16] == 0) zero_markers++;
      return;
    end
    words_taken++;
    if (!floor_pending) return;
    floor_pending = 0;
    floor_checks++;
    floor_index = -1;
    for (int i = 0; i < written[input_epoch].size(); i++)
      if (written[input_epoch][i] == drain_data) begin
        floor_index = i;
        break;
      end
    if (floor_index < floor_low || (floor_high >= 0 && floor_index > floor_high))
      fail($sformatf("first word after the flush is buffer word %0d, expected %0d to %0d", floor_index, floor_low,
                     floor_high));
  endfunction

  function automatic void sweep_checks_ring();
    if (outputs_known && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %b while valid", ring_out_data));
  endfunction

  // Ring inputs change on the falling edge, clear of the node's sampling edge.
  task automatic ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 0;
  endtask

  // One packet out, the next three bytes back, each one ring_clk cycle after its input byte.
  task automatic ring_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data, int gap,
                             output logic [7:0] response [3]);
    int start;
    int waited;
    start = ring_out_bytes.size();
    ring_in_cycle = {};
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    waited = 0;
    while (ring_out_bytes.size() < start + 3 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_out_bytes.size() < start + 3) begin
      fail($sformatf("ring packet %h %h %h: %0d bytes came back", header, address, data, ring_out_bytes.size() - start));
      response = '{8'hxx, 8'hxx, 8'hxx};
      return;
    end
    for (int i = 0; i < 3; i++) begin
      response[i] = ring_out_bytes[start + i];
      if (i < ring_in_cycle.size() && ring_out_cycle[start + i] != ring_in_cycle[i] + 1)
        fail($sformatf("ring byte %0d came out %0d cycles after it went in", i, ring_out_cycle[start + i] - ring_in_cycle[i]));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data, output logic [7:0] value);
    logic [7:0] response [3];
    ring_packet(8'h00, address, data, 0, response);
    if (response[0] !== 8'h80 || response[1] !== address)
      fail($sformatf("write %h to %h: response %h %h %h", data, address, response[0], response[1], response[2]));
    value = response[2];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    logic [7:0] response [3];
    ring_packet(8'h40, address, 8'h00, 0, response);
    if (response[0] !== 8'h80 || response[1] !== address)
      fail($sformatf("read of %h: response %h %h %h", address, response[0], response[1], response[2]));
    value = response[2];
  endtask

  task automatic set_control(logic [7:0] value);
    logic [7:0] got;
    ring_write(8'h00, value, got);
    if (got !== (value & 8'h03)) fail($sformatf("CONTROL write %h answered %h", value, got));
  endtask

  task automatic wait_status(logic [7:0] mask, logic [7:0] want, int limit);
    logic [7:0] got;
    for (int i = 0; i < limit; i++) begin
      ring_read(8'h01, got);
      if ((got & mask) === want) return;
    end
    fail($sformatf("STATUS never showed %h under mask %h (last %h)", want, mask, got));
  endtask

  // RESETS
  task automatic core_reset(int cycles, realtime offset, bit on_fab = 0);
    if (on_fab) @(posedge fab_clk);
    else @(posedge core_clk);
    #(offset);
    core_rst_n = 0;
    flushes_open++;
    $display("core reset at %0.3f ns for %0d cycles", $realtime, cycles);
    core_reset_edges = 0;
    core_release_edges = -1;
    drain_switch_pending = 1;
    drain_held_word = drain_valid === 1'b1 && !(drain_ready === 1'b1);
    drain_held_data = drain_data;
    repeat (cycles) @(posedge core_clk);
    #(offset);
    core_rst_n = 1;
    core_reset_edges = -1;
    core_release_edges = 0;
    process_log();
    close_epoch();
    buffer_sb.start_epoch(input_epoch);
    wptr_model = 0;
  endtask

  task automatic fab_reset(int cycles, realtime offset, bit on_core = 0);
    if (on_core) @(posedge core_clk);
    else @(posedge fab_clk);
    #(offset);
    fab_rst_n = 0;
    flushes_open++;
    $display("fab reset at %0.3f ns for %0d cycles", $realtime, cycles);
    fab_reset_edges = 0;
    repeat (cycles) @(posedge fab_clk);
    #(offset);
    fab_rst_n = 1;
    fab_reset_edges = -1;
    if (!drain_switch_pending) expect_flush_marker = 1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 0;
    $display("ring reset at %0.3f ns for %0d cycles", $realtime, cycles);
    ring_reset_edges = 0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    ring_reset_edges = -1;
  endtask

  // TEST HELPERS
  task automatic traffic(int trace_percent, int addr_percent);
    for (int c = 0; c < CORES; c++) begin
      trace_rate[c] = trace_percent;
      addr_rate[c] = addr_percent;
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Stop intake, let every word reach the drain and wait for quiet.
  task automatic settle(int limit);
    longint last_words;
    int quiet;
    traffic(0, 0);
    cycles(4);
    for (int c = 0; c < CORES; c++) begin
      int waited;
      waited = 0;
      while ((trace_valid[c] || addr_valid[c]) && waited < 2000) begin
        cycles(1);
        waited++;
      end
    end
    drain_override = 0;
    drain_mode = 1;
    quiet = 0;
    last_words = -1;
    for (int i = 0; i < limit && quiet < 60; i++) begin
      cycles(10);
      if (last_words == written[input_epoch].size() + drain_pos && drain_valid !== 1'b1) quiet++;
      else quiet = 0;
      last_words = written[input_epoch].size() + drain_pos;
    end
    process_log();
    if (quiet < 60) fail("block never went quiet");
  endtask

  task automatic final_checks();
    buffer_sb.poll();
    drain_sb.poll();
    buffer_sb.check_complete();
    if (drain_epoch == input_epoch && !drain_switch_pending) begin
      drain_sb.check_complete();
      if (drain_pos != written[drain_epoch].size())
        fail($sformatf("%0d words written, drain reached word %0d", written[drain_epoch].size(), drain_pos));
    end else begin
      fail("drain never reached the last epoch");
    end
  endtask

  task automatic start_block();
    trace_valid = '{default: 0};
    addr_valid = '{default: 0};
    trace_tag = '{default: 0};
    trace_vlen = '{default: 0};
    trace_pred = '{default: 0};
    trace_type = '{default: 0};
    addr_data = '{default: 0};
    addr_count = '{default: 0};
    core_rst_n = 0;
    fab_rst_n = 0;
    ring_rst_n = 0;
    core_reset_edges = 0;
    fab_reset_edges = 0;
    ring_reset_edges = 0;
    repeat (20) @(posedge ring_clk);
    #0.1;
    core_rst_n = 1;
    fab_rst_n = 1;
    ring_rst_n = 1;
    core_reset_edges = -1;
    fab_reset_edges = -1;
    ring_reset_edges = -1;
    core_release_edges = 0;
    // Writes logged before the reset has acted are not judged.
    log_next = vte_sram_log_pkg::writes.size();
    checks_on = 1;
    cycles(4);
    repeat (4) @(posedge ring_clk);
    ring_out_bytes = {};
    ring_out_cycle = {};
  endtask

  task automatic wait_ready(int limit);
    for (int i = 0; i < limit; i++) begin
      cycles(1);
      if (trace_ready[0] === 1'b1 || trace_valid[0] === 1'b0) begin
        if (trace_ready[0] === 1'b1) return;
      end
    end
  endtask

  function automatic int latency_cycles(realtime t);
    return int'(t / core_period + 0.5);
  endfunction

  `include "vte_tb_tests.svh"

  // MAIN
  initial begin
    real period;
    int seed;
    void'($value$plusargs("lanes=%d", lanes));
    vte_model_pkg::lanes = lanes;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      half_core = period / 2.0;
    end
    clear_state();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("bench: vte at LANES %0d", lanes);
    ring_trace = $test$plusargs("ring_trace");
    word_trace = $test$plusargs("word_trace");
    drain_trace = $test$plusargs("drain_trace");
    buffer_sb = new("buffer");
    drain_sb = new("drain");
    drain_sb.reference = buffer_sb;
    drain_mode = 1;
    if (self_test(600) != 0) fail("reference encoder and decoder disagree");
    start_block();
    run_test(test_name);
    final_checks();
    $display("summary: %0d records and %0d elements accepted, %0d words written, %0d words drained, %0d records decoded from the buffer and %0d from the drain, %0d loss markers, %0d cycles",
             accepted_records, accepted_elements, written[input_epoch].size(), drain_pos, buffer_sb.records_decoded,
             drain_sb.records_decoded, drain_sb.decoder.markers.size(), core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    string name;
    limit_us = 40.0;
    // The reset runs sweep every edge of each handshake and take longer.
    if ($value$plusargs("test=%s", name) && name == "reset_core") limit_us = 150.0;
    else if (name == "reset_fab_ring") limit_us = 250.0;
    else if (name == "fab_flush") limit_us = 150.0;
    else if (name == "wrap" || name == "wrap_overload") limit_us = 140.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.1f us in test %s", limit_us, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
