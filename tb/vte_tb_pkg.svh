package vte_tb_pkg;
  import vte_model_pkg::*;

  // SHARED STATE
  localparam int EPOCHS = 512;          // core resets a run may hold
  int errors;
  realtime core_period = 0.68;
  record_t acc_rec[CORES][$];
  realtime acc_rec_time[CORES][$];
  beat_t acc_beat[CORES][$];
  longint acc_beat_start[CORES][$];     // elements of the beat's epoch before it
  longint elem_total[CORES];
  int input_epoch;
  int rec_base[EPOCHS][CORES];
  int beat_base[EPOCHS][CORES];
  longint elem_end[EPOCHS][CORES];

  // Clears what a random start may have filled.
  function automatic void clear_state();
    errors = 0;
    input_epoch = 0;
    for (int c = 0; c < CORES; c++) begin
      elem_total[c] = 0;
      for (int e = 0; e < EPOCHS; e++) begin
        rec_base[e][c] = 0;
        beat_base[e][c] = 0;
        elem_end[e][c] = 0;
      end
    end
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int rec_end(int e, int c);
    return (e == input_epoch) ? acc_rec[c].size() : rec_base[e + 1][c];
  endfunction

  function automatic int beat_end(int e, int c);
    return (e == input_epoch) ? acc_beat[c].size() : beat_base[e + 1][c];
  endfunction

  function automatic longint elements_before(int e, int c, int b);
    if (b < beat_end(e, c)) return acc_beat_start[c][b];
    return (e == input_epoch) ? elem_total[c] : elem_end[e][c];
  endfunction

  function automatic void close_epoch();
    if (input_epoch + 1 >= EPOCHS) begin
      fail($sformatf("more than %0d core resets in one run", EPOCHS - 1));
      return;
    end
    for (int c = 0; c < CORES; c++) elem_end[input_epoch][c] = elem_total[c];
    input_epoch++;
    for (int c = 0; c < CORES; c++) begin
      rec_base[input_epoch][c] = acc_rec[c].size();
      beat_base[input_epoch][c] = acc_beat[c].size();
      elem_total[c] = 0;
    end
  endfunction

  // DECODED STREAM AGAINST ACCEPTED TRAFFIC
  class scoreboard;
    string name;
    stream_decoder decoder;
    int epoch;
    int rec_index[CORES];
    int beat_index[CORES];
    int fault_index;
    int marker_index;
    realtime rec_done[CORES][int];
    realtime latency_max;
    int records_decoded;
    int sync_rec [longint];         // by decoder word index and core: indices at each sync
    int sync_beat [longint];
    scoreboard reference;           // the buffer's scoreboard, for the drain's resync
    longint word_map [int];         // decoder word index to the reference's word index
    int sync_word[CORES];           // core word in which the last sync item started, -1 for none
    int sync_gaps [int];            // count of sync-to-sync distances in core words

    function new(string name);
      this.name = name;
      decoder = new(name);
      fault_index = 0;
      marker_index = 0;
      latency_max = 0;
      records_decoded = 0;
      start_epoch(0);
    endfunction

    function void start_epoch(int e);
      epoch = e;
      decoder.restart();
      for (int c = 0; c < CORES; c++) begin
        decoder.events[c] = {};
        sync_word[c] = -1;
        rec_index[c] = rec_base[e][c];
        beat_index[c] = beat_base[e][c];
      end
    endfunction

    function void poll();
      event_t e;
      while (fault_index < decoder.faults.size()) begin
        fail(decoder.faults[fault_index]);
        fault_index++;
      end
      for (int c = 0; c < CORES; c++)
        while (decoder.events[c].size() > 0) begin
          e = decoder.events[c].pop_front();
          check_event(c, e);
        end
    endfunction

    // Sync items start between 5 and 16 of the core's words apart, so that 4 to 15
    // words lie between. The first sync after a loss starts a new count.
    function void check_sync_spacing(int c, event_t e);
      int gap;
      if (e.kind == EVENT_SYNC && e.resync) begin
        sync_word[c] = e.core_word;
        return;
      end
      if (sync_word[c] < 0) begin
        if (e.kind == EVENT_SYNC) sync_word[c] = e.core_word;
        return;
      end
      gap = e.core_word - sync_word[c];
      if (e.kind == EVENT_SYNC) begin
        sync_gaps[gap] = sync_gaps.exists(gap) ? sync_gaps[gap] + 1 : 1;
        if (gap < 5 || gap > 16)
          fail($sformatf("%s core %0d: sync item in core word %0d, %0d words after the sync item of word %0d", name, c,
                         e.core_word, gap - 1, sync_word[c]));
        sync_word[c] = e.core_word;
      end else if (gap > 16) begin
        fail($sformatf("%s core %0d: item in core word %0d, no sync item since core word %0d", name, c, e.core_word,
                       sync_word[c]));
        sync_word[c] = -1;
      end
    endfunction

    function void check_event(int c, event_t e);
      record_t expected;
      int r;
      int b;
      check_sync_spacing(c, e);
      case (e.kind)
        EVENT_RECORD: begin
          if (rec_index[c] >= rec_end(epoch, c)) begin
            fail($sformatf("%s core %0d: record tag %h decoded, none accepted", name, c, e.record.tag));
            return;
          end
          expected = acc_rec[c][rec_index[c]];
          expected.pred &= active_mask(expected.vlen);
          if (e.record != expected)
            fail($sformatf("%s core %0d record %0d: decoded %h, accepted %h", name, c,
                           rec_index[c] - rec_base[epoch][c], e.record, expected));
          rec_done[c][rec_index[c]] = e.time_last;
          if (e.time_last - acc_rec_time[c][rec_index[c]] > latency_max)
            latency_max = e.time_last - acc_rec_time[c][rec_index[c]];
          rec_index[c]++;
          records_decoded++;
        end
        EVENT_BEAT: begin
          if (beat_index[c] >= beat_end(epoch, c)) begin
            fail($sformatf("%s core %0d: beat decoded, none accepted", name, c));
            return;
          end
          if (e.beat != acc_beat[c][beat_index[c]])
            fail($sformatf("%s core %0d beat %0d: decoded %h, accepted %h", name, c,
                           beat_index[c] - beat_base[epoch][c], e.beat, acc_beat[c][beat_index[c]]));
          beat_index[c]++;
        end
        default: begin
          if (e.resync && reference != null && word_map.exists(e.word_last) &&
              reference.sync_rec.exists(word_map[e.word_last] * CORES + c)) begin
            r = reference.sync_rec[word_map[e.word_last] * CORES + c];
            b = reference.sync_beat[word_map[e.word_last] * CORES + c];
            if (r < rec_index[c] || b < beat_index[c])
              fail($sformatf("%s core %0d: sync after loss goes back to record %0d beat %0d", name, c, r, b));
            rec_index[c] = r;
            beat_index[c] = b;
            if ((r - rec_base[epoch][c]) % 4096 != e.records || elements_before(epoch, c, b) % 4096 != e.elements)
              fail($sformatf("%s core %0d: sync after loss counts %0d records %0d elements, expected %0d and %0d", name, c,
                             e.records, e.elements, (r - rec_base[epoch][c]) % 4096, elements_before(epoch, c, b) % 4096));
          end else if (e.resync) begin
            r = rec_index[c];
            while (r <= rec_end(epoch, c) && (r - rec_base[epoch][c]) % 4096 != e.records) r++;
            b = beat_index[c];
            while (b <= beat_end(epoch, c) && elements_before(epoch, c, b) % 4096 != e.elements) b++;
            if (r > rec_end(epoch, c) || b > beat_end(epoch, c)) begin
              fail($sformatf("%s core %0d: sync after loss counts %0d records %0d elements match no accepted point",
                             name, c, e.records, e.elements));
            end else begin
              rec_index[c] = r;
              beat_index[c] = b;
            end
          end else begin
            if ((rec_index[c] - rec_base[epoch][c]) % 4096 != e.records ||
                elements_before(epoch, c, beat_index[c]) % 4096 != e.elements)
              fail($sformatf("%s core %0d: sync counts %0d records %0d elements, expected %0d and %0d", name, c,
                             e.records, e.elements, (rec_index[c] - rec_base[epoch][c]) % 4096,
                             elements_before(epoch, c, beat_index[c]) % 4096));
          end
          sync_rec[longint'(e.word_last) * CORES + c] = rec_index[c];
          sync_beat[longint'(e.word_last) * CORES + c] = beat_index[c];
        end
      endcase
    endfunction

    // Everything accepted in the current epoch has been decoded.
    function void check_complete();
      for (int c = 0; c < CORES; c++) begin
        if (epoch != input_epoch) begin
          fail($sformatf("%s: still in epoch %0d of %0d", name, epoch, input_epoch));
          return;
        end
        if (rec_index[c] != acc_rec[c].size() || beat_index[c] != acc_beat[c].size())
          fail($sformatf("%s core %0d: %0d of %0d records and %0d of %0d beats decoded at the end", name, c,
                         rec_index[c] - rec_base[epoch][c], acc_rec[c].size() - rec_base[epoch][c],
                         beat_index[c] - beat_base[epoch][c], acc_beat[c].size() - beat_base[epoch][c]));
      end
    endfunction
  endclass

endpackage
