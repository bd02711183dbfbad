package vte_model_pkg;

  localparam int MAX_LANES = 8;       // the longest address item a beat can make
  int lanes = 2;                      // LANES of the vte under test, set by the bench before any use
  localparam int CORES = 4;
  localparam int PAYLOAD_BITS = 240;
  localparam int OFFSET_NONE = 255;
  localparam int OFFSET_LOSS = 254;

  typedef struct packed {
    logic [63:0] tag;
    logic [7:0]  vlen;
    logic [63:0] pred;
    logic [7:0]  rtype;
  } record_t;

  typedef struct packed {
    logic [383:0] addr;
    logic [3:0]   count;
  } beat_t;

  typedef struct packed {
    logic [47:0] last;
    logic [47:0] current;
    logic [47:0] previous;
  } stride_t;

  typedef enum int {EVENT_RECORD, EVENT_BEAT, EVENT_SYNC} event_kind_t;

  typedef struct {
    event_kind_t kind;
    record_t     record;
    beat_t       beat;       // count normalised to 1..8
    int          records;    // sync counts
    int          elements;
    bit          resync;     // first sync after a loss
    realtime     time_last;  // arrival time of the word holding the item's last bit
    int          word_last;  // input index of that word
    int          core_word;  // the core's own count of the word in which the item starts
  } event_t;

  typedef struct {
    longint unsigned count;
    realtime         time_seen;
    int              word_index;
  } marker_t;

  // FIELD HELPERS

  // Width of an address item's element count field.
  function automatic int count_bits();
    return (lanes > 1) ? $clog2(lanes) : 0;
  endfunction

  function automatic int active_elements(logic [7:0] vlen);
    return (vlen == 0 || vlen > 64) ? 64 : int'(vlen);
  endfunction

  function automatic int beat_elements(logic [3:0] count);
    return (count == 0 || count > 8) ? 8 : int'(count);
  endfunction

  function automatic logic [63:0] active_mask(logic [7:0] vlen);
    int n;
    n = active_elements(vlen);
    return (n == 64) ? '1 : ((64'd1 << n) - 64'd1);
  endfunction

  function automatic logic [47:0] zigzag(logic [47:0] d);
    return {d[46:0], 1'b0} ^ {48{d[47]}};
  endfunction

  function automatic logic [47:0] unzigzag(logic [47:0] z);
    return {1'b0, z[47:1]} ^ {48{z[0]}};
  endfunction

  function automatic int zigzag_groups(logic [47:0] z);
    int k;
    k = 1;
    while (k < 7 && (z >> (7 * k)) != 0) k++;
    return k;
  endfunction

  function automatic int count_runs(logic [63:0] pred, int n);
    int runs;
    runs = 1;
    for (int i = 1; i < n; i++)
      if (pred[i] != pred[i-1]) runs++;
    return runs;
  endfunction

  function automatic bit run_length_chosen(logic [63:0] pred, int n);
    int runs;
    runs = count_runs(pred, n);
    return runs <= 8 && 2 + 6 * runs < 1 + n;
  endfunction

  function automatic void put(ref bit stream[$], input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) stream.push_back(value[i]);
  endfunction

  // ENCODER

  function automatic void encode_record(ref bit stream[$], input record_t r);
    int n;
    int length;
    n = active_elements(r.vlen);
    put(stream, 1, 2);
    put(stream, r.tag, 64);
    put(stream, r.vlen, 8);
    put(stream, r.rtype, 8);
    if (run_length_chosen(r.pred, n)) begin
      put(stream, 1, 1);
      put(stream, r.pred[0], 1);
      length = 1;
      for (int i = 1; i <= n; i++) begin
        if (i == n || r.pred[i] != r.pred[i-1]) begin
          put(stream, length - 1, 6);
          length = 1;
        end else begin
          length++;
        end
      end
    end else begin
      put(stream, 0, 1);
      for (int i = 0; i < n; i++) put(stream, r.pred[i], 1);
    end
  endfunction

  function automatic void encode_symbol(ref bit stream[$], input logic [47:0] d, input stride_t state);
    logic [47:0] z;
    int k;
    if (d == state.current) begin
      put(stream, 0, 2);
    end else if (d == state.previous) begin
      put(stream, 2, 2);
    end else begin
      z = zigzag(d);
      k = zigzag_groups(z);
      put(stream, 1, 1);
      put(stream, k - 1, 3);
      for (int g = 0; g < k; g++) put(stream, 64'(z >> (7 * g)), 7);
    end
  endfunction

  // One beat as its address items, each item into its own queue entry.
  function automatic void encode_beat(ref bit items[$][$], ref stride_t state, input beat_t b);
    int c;
    int first;
    int number;
    bit item[$];
    logic [47:0] previous;
    logic [47:0] element;
    logic [47:0] delta;
    c = beat_elements(b.count);
    previous = state.last;
    delta = '0;
    for (first = 0; first < c; first += lanes) begin
      item = {};
      number = (c - first < lanes) ? c - first : lanes;
      if (first + number >= c) begin
        put(item, 3, 2);
        put(item, 0, 1);
      end else begin
        put(item, 2, 2);
      end
      put(item, number - 1, count_bits());
      for (int j = 0; j < number; j++) begin
        element = b.addr[48 * (first + j) +: 48];
        delta = element - previous;
        previous = element;
        encode_symbol(item, delta, state);
      end
      items.push_back(item);
    end
    state.last = previous;
    if (delta != state.current) begin
      state.previous = state.current;
      state.current = delta;
    end
  endfunction

  function automatic void encode_sync(ref bit stream[$], input int records, input int elements);
    put(stream, 3, 2);
    put(stream, 1, 1);
    put(stream, records % 4096, 12);
    put(stream, elements % 4096, 12);
  endfunction

  function automatic logic [255:0] make_word(int core, int seq_number, int offset, logic [239:0] payload);
    return {payload, 8'(offset), 6'(seq_number), 2'(core)};
  endfunction

  // ITEM READER

  typedef enum int {ITEM_PAD, ITEM_RECORD, ITEM_ADDRESS, ITEM_SYNC} item_kind_t;

  typedef struct {
    item_kind_t  kind;
    record_t     record;
    bit          code_run_length;
    bit          beat_end;
    int          number;
    int          symbol[MAX_LANES];   // 0 current, 1 previous, 2 literal
    logic [47:0] literal[MAX_LANES];
    int          records;
    int          elements;
    int          length;
    bit          short_read;          // the view ended inside the item
    string       fault;
  } item_t;

  class item_reader;
    logic [479:0] view;
    int available;
    int position;
    bit short_read;

    function logic [63:0] take(int width);
      logic [63:0] value;
      value = '0;
      if (position + width > available) begin
        short_read = 1;
      end else if (width > 0) begin
        value = 64'(view >> position);
        if (width < 64) value &= (64'd1 << width) - 64'd1;
      end
      position += width;
      return value;
    endfunction

    function item_t read_item(logic [479:0] bits, int length);
      item_t item;
      int n;
      int total;
      int runs;
      int run;
      logic value;
      logic [1:0] tag;
      view = bits;
      available = length;
      position = 0;
      short_read = 0;
      item.fault = "";
      item.record = '0;
      item.number = 0;
      item.beat_end = 0;
      tag = 2'(take(2));
      case (tag)
        2'd0: item.kind = ITEM_PAD;
        2'd1: begin
          item.kind = ITEM_RECORD;
          item.record.tag = take(64);
          item.record.vlen = 8'(take(8));
          item.record.rtype = 8'(take(8));
          item.code_run_length = take(1) != 0;
          n = active_elements(item.record.vlen);
          if (item.code_run_length) begin
            value = take(1) != 0;
            total = 0;
            runs = 0;
            while (total < n && !short_read) begin
              run = int'(take(6)) + 1;
              for (int i = 0; i < run; i++)
                if (total + i < 64) item.record.pred[total + i] = value;
              total += run;
              runs++;
              value = !value;
            end
            if (!short_read && total != n) item.fault = $sformatf("run lengths add up to %0d, not %0d", total, n);
            if (!short_read && runs > 8) item.fault = $sformatf("run-length code with %0d runs", runs);
          end else begin
            for (int i = 0; i < n; i++) item.record.pred[i] = take(1) != 0;
          end
          if (!short_read && item.fault == "" && item.code_run_length != run_length_chosen(item.record.pred, n))
            item.fault = $sformatf("wrong mask code choice (run length %0d, %0d runs, n %0d)",
                                   item.code_run_length, count_runs(item.record.pred, n), n);
        end
        default: begin
          if (tag == 2'd3 && take(1) != 0) begin
            item.kind = ITEM_SYNC;
            item.records = int'(take(12));
            item.elements = int'(take(12));
          end else begin
            item.kind = ITEM_ADDRESS;
            item.beat_end = tag == 2'd3;
            item.number = int'(take(count_bits())) + 1;
            for (int j = 0; j < item.number; j++) begin
              if (take(1) == 0) begin
                item.symbol[j] = int'(take(1));
                item.literal[j] = '0;
              end else begin
                int k;
                logic [47:0] z;
                k = int'(take(3)) + 1;
                z = '0;
                for (int g = 0; g < k; g++) z |= 48'(take(7)) << (7 * g);
                item.symbol[j] = 2;
                item.literal[j] = unzigzag(z);
                if (!short_read && k != zigzag_groups(z) && item.fault == "")
                  item.fault = $sformatf("literal of %0d groups where %0d suffice", k, zigzag_groups(z));
              end
            end
          end
        end
      endcase
      item.length = position;
      item.short_read = short_read;
      return item;
    endfunction
  endclass

  // DECODER

  class stream_decoder;
    string name;
    event_t events[CORES][$];
    marker_t markers[$];
    string faults[$];
    int words_in;
    int words_of_core[CORES];

    logic [239:0] payload[CORES][$];
    int offset[CORES][$];
    realtime arrival[CORES][$];
    int index[CORES][$];
    int first_start[CORES][$];
    int pad_start[CORES][$];

    int position[CORES];
    bit located[CORES];
    bit hunting[CORES];
    bit first_item[CORES];
    int next_sequence[CORES];
    stride_t state[CORES];
    bit in_beat[CORES];
    int beat_number[CORES];
    logic [47:0] beat_last[CORES];
    logic [47:0] beat_delta[CORES];
    beat_t beat[CORES];
    item_reader reader;

    function new(string name);
      this.name = name;
      reader = new();
      words_in = 0;
      restart();
    endfunction

    function void fault(int core, string text);
      faults.push_back($sformatf("%s core %0d word %0d: %s", name, core, words_in, text));
    endfunction

    // Stream start after a core_clk reset: each core begins with a sync item in its word 0.
    function void restart();
      for (int c = 0; c < CORES; c++) begin
        payload[c] = {};
        offset[c] = {};
        arrival[c] = {};
        index[c] = {};
        first_start[c] = {};
        pad_start[c] = {};
        position[c] = 0;
        located[c] = 1;
        hunting[c] = 0;
        first_item[c] = 1;
        next_sequence[c] = 0;
        state[c] = '0;
        in_beat[c] = 0;
        words_of_core[c] = 0;
      end
    endfunction

    function void lose_all();
      for (int c = 0; c < CORES; c++) begin
        if (payload[c].size() > 0 && first_start[c][0] >= 0 && offset[c][0] != first_start[c][0])
          fault(c, $sformatf("offset %0d, first item at %0d", offset[c][0], first_start[c][0]));
        payload[c] = {};
        offset[c] = {};
        arrival[c] = {};
        index[c] = {};
        first_start[c] = {};
        pad_start[c] = {};
        located[c] = 0;
        hunting[c] = 1;
        first_item[c] = 0;
        next_sequence[c] = -1;
        in_beat[c] = 0;
      end
    endfunction

    function void push_word(logic [255:0] word, realtime t);
      int core;
      int seq_number;
      int off;
      core = int'(word[1:0]);
      seq_number = int'(word[7:2]);
      off = int'(word[15:8]);
      if (off == OFFSET_LOSS) begin
        marker_t m;
        if (core != 0 || seq_number != 0 || word[255:48] != '0)
          fault(0, $sformatf("malformed loss marker %h", word));
        m.count = word[47:16];
        m.time_seen = t;
        m.word_index = words_in;
        markers.push_back(m);
        lose_all();
        words_in++;
        return;
      end
      if (off > 239 && off != OFFSET_NONE) fault(core, $sformatf("offset %0d", off));
      if (next_sequence[core] >= 0 && seq_number != next_sequence[core])
        fault(core, $sformatf("seq_number %0d where %0d was due, with no loss marker", seq_number, next_sequence[core]));
      next_sequence[core] = (seq_number + 1) % 64;
      payload[core].push_back(word[255:16]);
      offset[core].push_back(off);
      arrival[core].push_back(t);
      index[core].push_back(words_in);
      first_start[core].push_back(-1);
      pad_start[core].push_back(-1);
      words_in++;
      words_of_core[core]++;
      run(core);
    endfunction

    function void retire(int core);
      int fs;
      int off;
      fs = first_start[core][0];
      off = offset[core][0];
      if (fs >= 0 && off != fs)
        fault(core, $sformatf("offset %0d, first item starts at %0d", off, fs));
      if (fs < 0 && off != OFFSET_NONE && off != pad_start[core][0])
        fault(core, $sformatf("offset %0d, no item starts in the word", off));
      void'(payload[core].pop_front());
      void'(offset[core].pop_front());
      void'(arrival[core].pop_front());
      void'(index[core].pop_front());
      void'(first_start[core].pop_front());
      void'(pad_start[core].pop_front());
    endfunction

    function void run(int core);
      logic [479:0] view;
      bit follow;
      item_t item;
      int last_word;
      forever begin
        if (payload[core].size() == 0) return;
        if (!located[core]) begin
          if (offset[core][0] == OFFSET_NONE) begin
            retire(core);
            continue;
          end
          position[core] = offset[core][0];
          located[core] = 1;
        end
        if (position[core] >= PAYLOAD_BITS) begin
          position[core] -= PAYLOAD_BITS;
          retire(core);
          continue;
        end
        follow = payload[core].size() > 1 && offset[core][1] != 0;
        view = {(follow ? payload[core][1] : 240'b0), payload[core][0]} >> position[core];
        item = reader.read_item(view, PAYLOAD_BITS - position[core] + (follow ? PAYLOAD_BITS : 0));
        if (item.short_read) begin
          if (payload[core].size() < 2) return;
          if (follow) begin
            fault(core, "item runs past two words");
          end else if ((payload[core][0] >> position[core]) != '0) begin
            fault(core, $sformatf("bits left at %0d are not zero, next word has offset 0", position[core]));
          end
          position[core] = 0;
          retire(core);
          continue;
        end
        if (item.kind == ITEM_PAD) begin
          if ((payload[core][0] >> position[core]) != '0)
            fault(core, $sformatf("pad tag at %0d, rest of word not zero", position[core]));
          if (first_start[core][0] < 0) pad_start[core][0] = position[core];
          position[core] = 0;
          retire(core);
          continue;
        end
        if (first_start[core][0] < 0) first_start[core][0] = position[core];
        if (item.fault != "") fault(core, item.fault);
        last_word = (position[core] + item.length - 1) / PAYLOAD_BITS;
        accept_item(core, item, arrival[core][last_word], index[core][last_word],
                    words_of_core[core] - payload[core].size());
        position[core] += item.length;
      end
    endfunction

    function void accept_item(int core, item_t item, realtime t, int word, int core_word);
      event_t e;
      e.time_last = t;
      e.word_last = word;
      e.core_word = core_word;
      e.resync = 0;
      e.record = '0;
      e.beat = '0;
      e.records = 0;
      e.elements = 0;
      if (first_item[core] && item.kind != ITEM_SYNC)
        fault(core, "stream does not begin with a sync item");
      first_item[core] = 0;
      if (hunting[core]) begin
        if (item.kind != ITEM_SYNC) return;
        hunting[core] = 0;
        e.resync = 1;
      end
      case (item.kind)
        ITEM_SYNC: begin
          if (in_beat[core]) fault(core, "sync item inside a beat");
          in_beat[core] = 0;
          state[core] = '0;
          e.kind = EVENT_SYNC;
          e.records = item.records;
          e.elements = item.elements;
          events[core].push_back(e);
        end
        ITEM_RECORD: begin
          e.kind = EVENT_RECORD;
          e.record = item.record;
          events[core].push_back(e);
        end
        default: begin
          if (!in_beat[core]) begin
            in_beat[core] = 1;
            beat_number[core] = 0;
            beat[core] = '0;
            beat_last[core] = state[core].last;
          end
          if (!item.beat_end && item.number != lanes)
            fault(core, $sformatf("address item of %0d elements before the end of its beat", item.number));
          for (int j = 0; j < item.number; j++) begin
            logic [47:0] d;
            d = (item.symbol[j] == 0) ? state[core].current
              : (item.symbol[j] == 1) ? state[core].previous : item.literal[j];
            if (item.symbol[j] == 2 && (d == state[core].current || d == state[core].previous))
              fault(core, "literal symbol for a delta equal to a stride");
            if (item.symbol[j] == 1 && state[core].previous == state[core].current)
              fault(core, "previous-stride symbol where the current stride matches");
            beat_last[core] += d;
            beat_delta[core] = d;
            if (beat_number[core] < 8) beat[core].addr[48 * beat_number[core] +: 48] = beat_last[core];
            beat_number[core]++;
          end
          if (beat_number[core] > 8) fault(core, $sformatf("beat of %0d elements", beat_number[core]));
          if (item.beat_end) begin
            in_beat[core] = 0;
            beat[core].count = 4'(beat_number[core]);
            state[core].last = beat_last[core];
            if (beat_delta[core] != state[core].current) begin
              state[core].previous = state[core].current;
              state[core].current = beat_delta[core];
            end
            e.kind = EVENT_BEAT;
            e.beat = beat[core];
            events[core].push_back(e);
          end
        end
      endcase
    endfunction
  endclass

  // ENCODER AGAINST DECODER

  function automatic logic [47:0] random_address(logic [47:0] previous, int style);
    logic [47:0] d;
    case (style)
      0: d = 48'h7FFF_FFFF_FFFF;
      1: d = 48'h8000_0000_0000;
      2: d = 48'($urandom_range(0, 7)) * 8;
      3: d = -48'($urandom_range(1, 300));
      default: d = {16'($urandom), $urandom};
    endcase
    return previous + d;
  endfunction

  function automatic record_t random_record();
    record_t r;
    r.tag = {$urandom, $urandom};
    r.vlen = 8'($urandom);
    if ($urandom_range(0, 3) == 0) r.vlen = 8'($urandom_range(0, 70));
    r.rtype = 8'($urandom);
    case ($urandom_range(0, 3))
      0: r.pred = '1;
      1: r.pred = {$urandom, $urandom};
      2: r.pred = ~64'd0 << $urandom_range(0, 63);
      default: begin
        r.pred = '0;
        for (int i = 0; i < 64; i += $urandom_range(1, 12)) r.pred ^= ~64'd0 << i;
      end
    endcase
    return r;
  endfunction

  function automatic int self_test(int items_total);
    stream_decoder decoder;
    bit items[$][$];
    int kinds[$];        // 0 record, 1 beat end, 2 sync, 3 beat middle
    record_t sent_records[$];
    beat_t sent_beats[$];
    stride_t state;
    bit stream[$];
    int starts[$];
    int records;
    int elements;
    int errors;
    int seq_number;
    int word_bits;
    int word_first;
    int beats_checked;
    int records_checked;
    logic [239:0] bits;
    event_t core_events[$];

    state = '0;
    records = 0;
    elements = 0;
    errors = 0;

    // item list
    encode_sync(stream, 0, 0);
    items.push_back(stream);
    kinds.push_back(2);
    for (int i = 0; i < items_total; i++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 4) begin
        record_t r;
        r = random_record();
        stream = {};
        encode_record(stream, r);
        items.push_back(stream);
        kinds.push_back(0);
        sent_records.push_back(r);
        records++;
      end else if (choice < 9) begin
        beat_t b;
        bit beat_items[$][$];
        logic [47:0] previous;
        int style;
        b = '0;
        b.count = 4'($urandom_range(0, 15));
        previous = state.last;
        style = $urandom_range(0, 5);
        for (int j = 0; j < 8; j++) begin
          previous = random_address(previous, ($urandom_range(0, 2) == 0) ? $urandom_range(0, 5) : style);
          b.addr[48 * j +: 48] = previous;
        end
        encode_beat(beat_items, state, b);
        foreach (beat_items[k]) begin
          items.push_back(beat_items[k]);
          kinds.push_back(k == beat_items.size() - 1 ? 1 : 3);
        end
        b.count = 4'(beat_elements(b.count));
        for (int j = b.count; j < 8; j++) b.addr[48 * j +: 48] = '0;
        sent_beats.push_back(b);
        elements += b.count;
      end else begin
        stream = {};
        encode_sync(stream, records, elements);
        items.push_back(stream);
        kinds.push_back(2);
        state = '0;
      end
    end

    // words, with partial words of every leftover length
    decoder = new("self test");
    seq_number = 0;
    word_bits = 0;
    word_first = OFFSET_NONE;
    bits = '0;
    foreach (items[i]) begin
      if (word_first == OFFSET_NONE && word_bits < PAYLOAD_BITS) word_first = word_bits;
      for (int j = 0; j < items[i].size(); j++) begin
        bits[word_bits] = items[i][j];
        word_bits++;
        if (word_bits == PAYLOAD_BITS) begin
          decoder.push_word(make_word(1, seq_number, word_first, bits), 0);
          seq_number = (seq_number + 1) % 64;
          word_bits = 0;
          bits = '0;
          word_first = OFFSET_NONE;
        end
      end
      if (word_bits > 0 && $urandom_range(0, 5) == 0 && (i % 3) != 1) begin
        decoder.push_word(make_word(1, seq_number, word_first, bits), 0);
        seq_number = (seq_number + 1) % 64;
        word_bits = 0;
        bits = '0;
        word_first = OFFSET_NONE;
      end
    end
    if (word_bits > 0) decoder.push_word(make_word(1, seq_number, word_first, bits), 0);

    // compare
    foreach (decoder.faults[i]) begin
      $display("model self test: %s", decoder.faults[i]);
      errors++;
    end
    beats_checked = 0;
    records_checked = 0;
    core_events = decoder.events[1];
    foreach (core_events[i]) begin
      event_t e;
      e = core_events[i];
      if (e.kind == EVENT_RECORD) begin
        if (records_checked >= sent_records.size() ||
            e.record != (sent_records[records_checked] & {64'(-1), 8'hFF, active_mask(sent_records[records_checked].vlen), 8'hFF})) begin
          $display("model self test: record %0d differs", records_checked);
          errors++;
        end
        records_checked++;
      end else if (e.kind == EVENT_BEAT) begin
        if (beats_checked >= sent_beats.size() || e.beat != sent_beats[beats_checked]) begin
          $display("model self test: beat %0d differs", beats_checked);
          errors++;
        end
        beats_checked++;
      end
    end
    if (records_checked != sent_records.size() || beats_checked != sent_beats.size()) begin
      $display("model self test: %0d of %0d records and %0d of %0d beats decoded",
               records_checked, sent_records.size(), beats_checked, sent_beats.size());
      errors++;
    end
    return errors;
  endfunction

endpackage
