`timescale 1ns/1ps
// Reference model of Sundial-TGH as the host sees it
//
// The testbench feeds the model every event it drives and every register word
// it writes, and compares the chip's SPI reads with it. Frame swaps are not
// predicted: the testbench reports each one with the window of capture edges
// in which its split edge must lie, and the model keeps every start edge that
// is still consistent with the spectrum words read so far.
`ifndef SUNDIAL_COLUMNS
`define SUNDIAL_COLUMNS 256
`endif

package sundial_model;

  // column count of the part, and what it sizes
  localparam int COLUMNS = `SUNDIAL_COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int BANKS = COLUMNS / 64;
  localparam int ALL_BANKS = (1 << BANKS) - 1;
  localparam int MACROS = 2 * BANKS + 2 + COLUMNS / 256;
  localparam bit WIDE_PART = COLUMNS > 256;
  localparam int BINS = 32;
  localparam int BIN_MAX = 65535;
  localparam int CLEAR_CYCLES = 1024;

  // outcomes of one event, as bits of a set
  localparam int HIT_BINNED = 0;
  localparam int HIT_GATED = 1;
  localparam int HIT_MASKED = 2;
  localparam int HIT_LOST = 3;
  localparam int HIT_DROPPED = 4;

  // counters in register order
  localparam int CNT_BINNED = 0;
  localparam int CNT_GATED = 1;
  localparam int CNT_MASKED = 2;
  localparam int CNT_LOST = 3;
  localparam int CNT_REF = 4;

  // register addresses
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CTRL = 'h0001;
  localparam int ADDR_COMMAND = 'h0002;
  localparam int ADDR_STATUS = 'h0003;
  localparam int ADDR_FLAGS = 'h0004;
  localparam int ADDR_FRAME_LEN_LO = 'h0005;
  localparam int ADDR_FRAME_LEN_HI = 'h0006;
  localparam int ADDR_FRAME_COUNT = 'h0007;
  localparam int ADDR_SPECTRUM_FRAME = 'h0008;
  localparam int ADDR_BANK_MASK = 'h0009;
  localparam int ADDR_BANK_MASK_NOW = 'h000A;
  localparam int ADDR_GATE_WINDOW = 'h000B;
  localparam int ADDR_TRK_CTRL = 'h000C;
  localparam int ADDR_CENTROID_INIT = 'h000D;
  localparam int ADDR_CENTROID = 'h000E;
  localparam int ADDR_BIST_RESULT = 'h000F;
  localparam int ADDR_COUNTERS = 'h0010;
  localparam int ADDR_BIST_RESULT_HI = 'h001A;
  localparam int ADDR_EDGE = 'h0020;
  localparam int ADDR_WEIGHT = 'h0060;
  localparam int ADDR_SKEW0 = 'h1000;
  localparam int ADDR_SKEW1 = 'h1000 + COLUMNS;
  localparam int ADDR_SPECTRUM = 'h2000;

  // The low byte of ID and the IDCODE version field give the revision:
  // revision 5 of the 256-column parts, version 1 of the 512-column part.
  localparam int REVISION = WIDE_PART ? 1 : 5;
  localparam int CHIP_ID = (WIDE_PART ? 'h5E00 : 'h5D00) | REVISION;
  localparam logic [15:0] PART_NUMBER = WIDE_PART ? 16'h5D48 : 16'h5D47;
  localparam logic [31:0] CHIP_IDCODE = {4'(REVISION), PART_NUMBER, 11'h000, 1'b1};

  // MBIST data register: fail bits, then REFUSED, PASS, DONE and BUSY
  localparam int MBIST_WIDTH = WIDE_PART ? 24 : 16;
  localparam int MBIST_REFUSED = MBIST_WIDTH - 4;
  localparam int MBIST_DONE = MBIST_WIDTH - 2;
  localparam int MBIST_BUSY = MBIST_WIDTH - 1;

  // boundary register: both lanes' data cells and the clk cell between them
  localparam int LANE_CELLS = 2 + COLUMN_BITS + 10;
  localparam int BOUNDARY_CELLS = 2 * LANE_CELLS + 1;

  // COMMAND bits
  localparam int CMD_SWAP = 0;
  localparam int CMD_CLEAR_COUNTERS = 1;
  localparam int CMD_CLEAR_FLAGS = 2;
  localparam int CMD_SOFT_RESET = 15;

  // FLAGS bits
  localparam int FLAG_EVENT_LOST = 0;
  localparam int FLAG_TABLE_REFUSED = 1;
  localparam int FLAG_SPI_COMMAND = 2;
  localparam int FLAG_ADDRESS = 3;

  // outcomes of a skew table access
  localparam int TABLE_DONE = 0;
  localparam int TABLE_REFUSED = 1;
  localparam int TABLE_EITHER = 2;

  typedef struct {
    longint cycle;
    int     lane;
    int     column;
    int     time_value;
    bit     uncertain;
    bit     may_lose;
  } hit_t;

  typedef struct {
    longint cycle;
    bit     uncertain;
  } ref_t;

  typedef struct {
    longint cycle;
    int     value;
  } switch_t;

  typedef longint edge_list_t[$];

  class frame_rec;
    int     edges[33];
    int     gate_first;
    int     gate_last;
    int     weight[BINS];
    int     mask;
    int     unmasked;
    int     number;
    longint start_lo;
    longint start_hi;
    longint starts[$];
    hit_t   hits[$];
    hit_t   window[$];

    // A BIST that ended by itself left this frame's buffers at 0.
    bit     zeroed;

    // bins of the hits known to be in this frame
    int     base_bins[COLUMNS][BINS];
    bit     base_inexact[COLUMNS];
    int     base_size;
    bit     base_valid;
  endclass

  class chip_model;

    // Options for behaviour the specification leaves open, margins in
    // capture edges. Events inside a margin count as a range or not at all.
    int      ready_slack = 8;
    int      clear_early = 8;
    int      clear_late = 24;
    int      guard_before = 2;
    int      guard_after = 8;
    bit      readonly_write_flags = 0;
    // A run that the testbench reports without naming its accepting edge
    // may have been accepted up to this many edges later, the request's
    // crossing and the status pins' lag included.
    int      ready_hold_lag = 16;

    // host-visible registers
    int      ctrl;
    int      frame_len;
    int      bank_mask;
    int      gate_window;
    int      trk_ctrl;
    int      centroid_init;
    int      edges[33];
    int      weight[BINS];
    int      flags;
    int      flags_unknown;
    int      frame_count;
    int      spectrum_frame;
    int      bist_result;
    int      bist_result_high;
    int      bist_frame = -1;
    bit      bist_busy;
    bit      bist_unsure;
    bit      ready;
    // First edge from which READY must read 0 because a BIST has run, -1
    // when no run has been seen since the last reset.
    longint  ready_held_from = -1;
    bit      draining;
    bit      swap_held;

    bit [15:0] skew[2][COLUMNS];
    bit        skew_known[2][COLUMNS];

    // The response register holds the word of the last read command that
    // loaded it, shifted out or only fetched ahead, and rst_n clears it.
    int      response;
    int      response_care;

    // tracker
    int      track_sum;
    int      track_count;
    int      track_centroid;
    int      published;
    switch_t switches[$];
    longint  epoch_end_cycle;
    int      epoch_old;
    int      epoch_new;
    int      epochs;

    // frames since power-up; the last one collects
    frame_rec frames[$];
    int      reset_frame;
    longint  counter_base;
    ref_t    refs[$];
    hit_t    waiting[$];
    bit      waiting_ref[$];
    int      waiting_ts[$];

    // spectrum store: the frames whose words each column may hold
    int      store[COLUMNS][$];

    longint  guards[$];
    longint  last_pin_event;
    longint  last_shadow_write;
    longint  now;
    int      errors;
    int      skipped_columns;
    string   log_prefix = "model";

    function new();
      last_pin_event = -1000;
      last_shadow_write = -1000;
      for (int c = 0; c < COLUMNS; c++) begin
        store[c].delete();
      end
      reset(0, 0);
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH FAIL %s: %s", log_prefix, text);
    endfunction

    // resets

    function void reset(longint cycle, bit is_soft);
      frame_rec first;
      // a drain cut short leaves each column with the old or the new word
      if (draining && frames.size() >= 2) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (store[c].size() > 0) store[c].push_back(frames.size() - 2);
        end
      end
      ctrl = 0;
      frame_len = 0;
      bank_mask = 0;
      gate_window = 'h0F08;
      trk_ctrl = 'h0240;
      centroid_init = 0;
      // The soft reset is not said to spare the response, and the RTL keeps it.
      response = 0;
      response_care = is_soft ? 0 : 'hFFFF;
      for (int i = 0; i < 33; i++) begin
        edges[i] = 16 * i;
      end
      for (int b = 0; b < BINS; b++) begin
        weight[b] = 0;
      end
      flags = 0;
      flags_unknown = 0;
      frame_count = 0;
      spectrum_frame = 0;
      bist_result = 0;
      bist_result_high = 0;
      bist_frame = -1;
      bist_busy = 0;
      bist_unsure = 0;
      ready = 0;
      ready_held_from = -1;
      draining = 0;
      swap_held = 0;
      track_sum = 0;
      track_count = 0;
      track_centroid = 0;
      published = 0;
      switches.delete();
      epoch_end_cycle = -1000;
      refs.delete();
      waiting.delete();
      waiting_ref.delete();
      waiting_ts.delete();
      guards.delete();
      counter_base = cycle;
      first = new_frame(cycle, cycle);
      first.unmasked = 0;
      first.number = 0;
      frames.push_back(first);
      reset_frame = frames.size() - 1;
    endfunction

    function frame_rec new_frame(longint lo, longint hi);
      frame_rec f = new;
      for (int i = 0; i < 33; i++) begin
        f.edges[i] = sign13(edges[i]);
      end
      f.gate_first = gate_window & 'h1F;
      f.gate_last = (gate_window >> 8) & 'h1F;
      for (int b = 0; b < BINS; b++) begin
        f.weight[b] = weight[b];
      end
      f.mask = bank_mask;
      f.start_lo = lo;
      f.start_hi = hi;
      f.starts.delete();
      f.base_valid = 0;
      f.zeroed = 0;
      return f;
    endfunction

    static function int sign13(int value);
      int v = value & 'h1FFF;
      return (v >= 'h1000) ? v - 'h2000 : v;
    endfunction

    static function int sign12(int value);
      int v = value & 'hFFF;
      return (v >= 'h800) ? v - 'h1000 : v;
    endfunction

    function frame_rec current();
      return frames[frames.size() - 1];
    endfunction

    // settings as the collecting frame uses them
    function int window_low();
      return current().edges[0];
    endfunction

    function int window_high();
      return current().edges[32];
    endfunction

    function int bin_of(frame_rec f, int t);
      int bin = 0;
      for (int i = 1; i < 32; i++) begin
        if (f.edges[i] <= t) bin++;
      end
      return bin;
    endfunction

    function bit lane_enabled(int lane);
      return ctrl[lane];
    endfunction

    // A BIST holds the macros from the cycle that accepts its request to the
    // last cycle of BIST_BUSY. Near the start or the end of a BIST the
    // testbench may not know the cycle, and then either outcome stands.
    function int bist_hold_outcome();
      if (bist_unsure) return TABLE_EITHER;
      return bist_busy ? TABLE_REFUSED : TABLE_DONE;
    endfunction

    // A table access is refused while its lane is enabled or a BIST holds
    // the macros.
    function int table_outcome(int lane);
      if (lane_enabled(lane)) return TABLE_REFUSED;
      return bist_hold_outcome();
    endfunction

    // A SPECTRUM part 0 read is refused while a BIST holds the store. It
    // loads no response, so it returns the word of the read command before
    // it, and it keeps the holding register, which parts 1 and 2 read.
    function int spectrum_outcome(int address);
      if ((address & 3) != 0) return TABLE_DONE;
      return bist_hold_outcome();
    endfunction

    function void table_flag_unknown();
      if (!flags[FLAG_TABLE_REFUSED]) flags_unknown |= 1 << FLAG_TABLE_REFUSED;
    endfunction

    function int skew_value(int lane, int column);
      return sign12(skew[lane][column]);
    endfunction

    // tracker

    function int centroid_at(longint cycle);
      int value = published;
      foreach (switches[i]) begin
        if (switches[i].cycle <= cycle) value = switches[i].value;
      end
      return value;
    endfunction

    function void settle_centroid(longint cycle);
      while (switches.size() > 0 && switches[0].cycle <= cycle) begin
        published = switches[0].value;
        void'(switches.pop_front());
      end
    endfunction

    function void track_reference(longint cycle, int ts);
      int epoch_log2 = (trk_ctrl >> 4) & 'hF;
      int filter_shift = (trk_ctrl >> 8) & 'h7;
      int mean;
      int difference;
      switch_t next;
      if (!trk_ctrl[0]) return;
      track_sum += ts;
      track_count++;
      if (track_count == (1 << epoch_log2)) begin
        mean = (track_sum >> epoch_log2) & 'h3FF;
        difference = mean - track_centroid;
        epoch_old = track_centroid;
        track_centroid = track_centroid + (difference >>> filter_shift);
        epoch_new = track_centroid;
        epoch_end_cycle = cycle;
        epochs++;
        next.cycle = cycle + 8;
        next.value = track_centroid;
        switches.push_back(next);
        track_sum = 0;
        track_count = 0;
      end
    endfunction

    // events at the pins

    function void check_guards(longint cycle);
      foreach (guards[i]) begin
        if (cycle >= guards[i] - guard_before && cycle <= guards[i] + guard_after) begin
          error($sformatf("event at edge %0d too close to a register write at %0d", cycle, guards[i]));
        end
      end
    endfunction

    function void pin_event(longint cycle, int lane, bit valid, bit is_ref, int column, int ts,
                            bit uncertain = 0, bit may_lose = 0);
      hit_t hit;
      if (cycle > now) now = cycle;
      if (!valid) return;
      last_pin_event = cycle;
      if (ready) check_guards(cycle);
      if (!lane_enabled(lane)) return;
      hit.cycle = cycle;
      hit.lane = lane;
      hit.column = column;
      hit.uncertain = uncertain;
      hit.may_lose = may_lose;
      hit.time_value = ts;
      if (!ready) begin
        waiting.push_back(hit);
        waiting_ref.push_back(is_ref);
        waiting_ts.push_back(ts);
        return;
      end
      take_event(hit, is_ref, ts);
    endfunction

    function void take_event(hit_t hit, bit is_ref, int ts);
      ref_t reference;
      frame_rec collecting;
      if (is_ref) begin
        reference.cycle = hit.cycle;
        reference.uncertain = hit.uncertain;
        refs.push_back(reference);
        if (hit.uncertain && trk_ctrl[0]) begin
          error("an uncertain reference event reached the tracker");
        end
        if (!hit.uncertain) track_reference(hit.cycle, ts);
        return;
      end
      if (!skew_known[hit.lane][hit.column]) begin
        error($sformatf("lane %0d column %0d has no known skew", hit.lane, hit.column));
      end
      hit.time_value = sign13(ts - skew_value(hit.lane, hit.column) - centroid_at(hit.cycle));
      collecting = current();
      collecting.hits.push_back(hit);
      collecting.base_valid = 0;
    endfunction

    // The testbench saw status[0] rise at update edge `cycle`.
    function void set_ready(longint cycle);
      if (ready_held_from >= 0) begin
        error($sformatf("READY shown at update edge %0d after a BIST, before the reset that must follow it", cycle));
        return;
      end
      ready = 1;
      foreach (waiting[i]) begin
        if (waiting[i].cycle >= cycle) begin
          take_event(waiting[i], waiting_ref[i], waiting_ts[i]);
        end else if (waiting[i].cycle >= cycle - ready_slack) begin
          waiting[i].uncertain = 1;
          take_event(waiting[i], waiting_ref[i], waiting_ts[i]);
        end
      end
      waiting.delete();
      waiting_ref.delete();
      waiting_ts.delete();
    endfunction

    // frames

    // A swap whose split edge lies in [lo, hi].
    function void swap(longint lo, longint hi);
      frame_rec old_frame = current();
      frame_rec next;
      hit_t keep[$];
      if (last_shadow_write >= lo - 4 && last_shadow_write <= hi) begin
        error($sformatf("frame setting written at %0d, inside the swap window [%0d, %0d]",
                        last_shadow_write, lo, hi));
      end
      frame_count = (frame_count + 1) & 'hFFFF;
      next = new_frame(lo, hi);
      next.unmasked = old_frame.mask & ~next.mask;
      next.number = frame_count;
      foreach (old_frame.hits[i]) begin
        if (old_frame.hits[i].cycle < lo) keep.push_back(old_frame.hits[i]);
        else if (old_frame.hits[i].cycle <= hi) next.window.push_back(old_frame.hits[i]);
        else next.hits.push_back(old_frame.hits[i]);
      end
      old_frame.hits = keep;
      old_frame.base_valid = 0;
      if (next.window.size() == 0) begin
        next.starts.push_back(lo);
      end else begin
        for (longint s = lo; s <= hi; s++) next.starts.push_back(s);
      end
      frames.push_back(next);
      draining = 1;
      swap_held = 0;
    endfunction

    function void drain_done();
      int finished = frames.size() - 2;
      if (!draining || finished < reset_frame) begin
        error("a drain ended with no frame to drain");
        return;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        store[c].delete();
        store[c].push_back(finished);
      end
      spectrum_frame = frames[finished + 1].number;
      draining = 0;
    endfunction

    // Outcome set of a hit in frame f. The clear after an unmask ends
    // somewhere near its nominal edge, so hits close to it may go either way.
    function int outcome(frame_rec f, hit_t hit);
      int bank = hit.column >> 6;
      int set;
      int t = hit.time_value;
      if (t < f.edges[0] || t >= f.edges[32]) begin
        set = 1 << HIT_GATED;
      end else if (f.mask[bank]) begin
        set = 1 << HIT_MASKED;
      end else if (f.unmasked[bank] && hit.cycle < f.start_lo + CLEAR_CYCLES - clear_early) begin
        set = 1 << HIT_MASKED;
      end else if (f.unmasked[bank] && hit.cycle < f.start_hi + CLEAR_CYCLES + clear_late) begin
        set = (1 << HIT_MASKED) | (1 << HIT_BINNED);
      end else begin
        set = 1 << HIT_BINNED;
      end
      if (set[HIT_BINNED] && hit.may_lose) set |= 1 << HIT_LOST;
      if (hit.uncertain) set |= 1 << HIT_DROPPED;
      return set;
    endfunction

    // whether a window hit of frame k can still fall into frame k or k-1
    function void window_sides(frame_rec f, hit_t hit, output bit in_old, output bit in_new);
      in_old = 0;
      in_new = 0;
      foreach (f.starts[i]) begin
        if (f.starts[i] <= hit.cycle) in_new = 1;
        else in_old = 1;
      end
    endfunction

    // counters as ranges

    function void add_outcome(int set, ref longint lo[5], ref longint hi[5]);
      int single = ($countones(set) == 1);
      for (int k = 0; k < 4; k++) begin
        int bit_index = (k == CNT_BINNED) ? HIT_BINNED : (k == CNT_GATED) ? HIT_GATED :
                        (k == CNT_MASKED) ? HIT_MASKED : HIT_LOST;
        if (set[bit_index]) begin
          hi[k]++;
          if (single) lo[k]++;
        end
      end
    endfunction

    function void counter_ranges(output longint lo[5], output longint hi[5]);
      for (int k = 0; k < 5; k++) begin
        lo[k] = 0;
        hi[k] = 0;
      end
      for (int f = reset_frame; f < frames.size(); f++) begin
        foreach (frames[f].hits[i]) begin
          if (frames[f].hits[i].cycle > counter_base) begin
            add_outcome(outcome(frames[f], frames[f].hits[i]), lo, hi);
          end
        end
        foreach (frames[f].window[i]) begin
          bit in_old;
          bit in_new;
          int set = 0;
          if (frames[f].window[i].cycle <= counter_base) continue;
          window_sides(frames[f], frames[f].window[i], in_old, in_new);
          if (in_old) set |= outcome(frames[f - 1], frames[f].window[i]);
          if (in_new) set |= outcome(frames[f], frames[f].window[i]);
          add_outcome(set, lo, hi);
        end
      end
      foreach (refs[i]) begin
        if (refs[i].cycle > counter_base) begin
          hi[CNT_REF]++;
          if (!refs[i].uncertain) lo[CNT_REF]++;
        end
      end
    endfunction

    function bit loss_possible();
      longint lo[5];
      longint hi[5];
      counter_ranges(lo, hi);
      return hi[CNT_LOST] > 0;
    endfunction

    function bit loss_certain();
      longint lo[5];
      longint hi[5];
      counter_ranges(lo, hi);
      return lo[CNT_LOST] > 0;
    endfunction

    // spectrum

    function void build_base(frame_rec f);
      if (f.base_valid && f.base_size == f.hits.size()) return;
      for (int c = 0; c < COLUMNS; c++) begin
        f.base_inexact[c] = 0;
        for (int b = 0; b < BINS; b++) f.base_bins[c][b] = 0;
      end
      foreach (f.hits[i]) begin
        bit inexact;
        int bin = bin_for(f, f.hits[i], inexact);
        int column = f.hits[i].column;
        if (inexact) f.base_inexact[column] = 1;
        if (bin >= 0 && f.base_bins[column][bin] < BIN_MAX) f.base_bins[column][bin]++;
      end
      f.base_size = f.hits.size();
      f.base_valid = 1;
    endfunction

    // bin that a hit adds to in frame f, or -1
    function int bin_for(frame_rec f, hit_t hit, output bit inexact);
      int set = outcome(f, hit);
      inexact = 0;
      if (!set[HIT_BINNED]) return -1;
      if (set != (1 << HIT_BINNED)) begin
        inexact = 1;
        return -1;
      end
      return bin_of(f, hit.time_value);
    endfunction

    function void add_hit(frame_rec f, hit_t hit, inout int counts[BINS], inout bit inexact);
      bit unsure;
      int bin = bin_for(f, hit, unsure);
      if (unsure) inexact = 1;
      if (bin >= 0 && counts[bin] < BIN_MAX) counts[bin]++;
    endfunction

    function logic [47:0] fit(frame_rec f, int counts[BINS]);
      longint gate = 0;
      longint tail = 0;
      longint signal;
      logic [47:0] word;
      for (int b = 0; b < BINS; b++) begin
        if (b >= f.gate_first && b <= f.gate_last) gate += counts[b];
        else tail += longint'(f.weight[b]) * counts[b];
      end
      signal = gate - (tail >> 8);
      word[23:0] = signal[23:0];
      word[47:24] = gate[23:0];
      return word;
    endfunction

    // word of column c in frame index fi, for one choice of its start and end edges
    function logic [47:0] column_word(int fi, int column, longint start, longint finish, output bit inexact);
      frame_rec f = frames[fi];
      int counts[BINS];
      inexact = 0;
      if (f.mask[column >> 6] || f.zeroed) return '0;
      build_base(f);
      counts = f.base_bins[column];
      inexact = f.base_inexact[column];
      foreach (f.window[i]) begin
        if (f.window[i].column == column && f.window[i].cycle >= start) begin
          add_hit(f, f.window[i], counts, inexact);
        end
      end
      if (fi + 1 < frames.size()) begin
        frame_rec g = frames[fi + 1];
        foreach (g.window[i]) begin
          if (g.window[i].column == column && g.window[i].cycle < finish) begin
            add_hit(f, g.window[i], counts, inexact);
          end
        end
      end
      return fit(f, counts);
    endfunction

    // Checks a word read for column c against frame fi and keeps only the
    // start edges that agree. Returns 1 on a match, or when the column is not
    // known exactly (then `skipped` is set).
    function bit match_frame(int fi, int column, logic [47:0] word, bit prune,
                             output bit skipped, output logic [47:0] expected);
      longint starts[$];
      longint finishes[$];
      longint keep_start[$];
      longint keep_finish[$];
      bit any = 0;
      skipped = 0;
      expected = 'x;
      if (frames[fi].starts.size() == 0) starts.push_back(frames[fi].start_lo);
      else starts = frames[fi].starts;
      if (fi + 1 < frames.size()) finishes = frames[fi + 1].starts;
      else finishes.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      foreach (starts[i]) begin
        foreach (finishes[j]) begin
          bit inexact;
          logic [47:0] w = column_word(fi, column, starts[i], finishes[j], inexact);
          if (inexact) begin
            skipped = 1;
            return 1;
          end
          if (i == 0 && j == 0) expected = w;
          if (w === word) begin
            any = 1;
            expected = w;
            keep_start.push_back(starts[i]);
            keep_finish.push_back(finishes[j]);
          end
        end
      end
      if (any && prune) begin
        if (frames[fi].starts.size() > 0) frames[fi].starts = unique_values(keep_start);
        if (fi + 1 < frames.size()) frames[fi + 1].starts = unique_values(keep_finish);
      end
      return any;
    endfunction

    static function edge_list_t unique_values(longint values[$]);
      edge_list_t result;
      values.sort();
      foreach (values[i]) begin
        if (result.size() == 0 || result[result.size() - 1] != values[i]) result.push_back(values[i]);
      end
      return result;
    endfunction

    // A spectrum word read from the store, parts 0 to 2 of one burst.
    function void check_store(int column, logic [47:0] word);
      bit matched = 0;
      bit skipped_any = 0;
      logic [47:0] expected[$];
      int options[$];
      // a column whose old word is unknown may read anything until its drain ends
      options = store[column];
      if (options.size() == 0) begin
        skipped_columns++;
        return;
      end
      if (draining && frames.size() >= 2) options.push_back(frames.size() - 2);
      foreach (options[i]) begin
        bit skipped;
        logic [47:0] w;
        if (match_frame(options[i], column, word, options.size() == 1, skipped, w)) begin
          if (skipped) skipped_any = 1;
          else matched = 1;
        end
        expected.push_back(w);
      end
      if (matched) return;
      if (skipped_any) begin
        skipped_columns++;
        return;
      end
      error($sformatf("spectrum column %0d read %012h, expected %s", column, word, words_text(expected)));
    endfunction

    static function string words_text(logic [47:0] words[$]);
      string text = "";
      foreach (words[i]) begin
        text = {text, (i == 0) ? "" : " or ", $sformatf("%012h (gate %0d, signal %0d)",
                words[i], words[i][47:24], $signed(words[i][23:0]))};
      end
      return text;
    endfunction

    // host writes

    function bit guarded_register(int address);
      return address == ADDR_CTRL || address == ADDR_TRK_CTRL || address == ADDR_CENTROID_INIT;
    endfunction

    function void add_guard(longint cycle);
      if (ready && last_pin_event >= cycle - guard_before) begin
        error($sformatf("register write at edge %0d too close to an event at %0d", cycle, last_pin_event));
      end
      guards.push_back(cycle);
      while (guards.size() > 8) void'(guards.pop_front());
    endfunction

    function void write(longint cycle, int address, int data);
      data &= 'hFFFF;
      if (cycle > now) now = cycle;
      settle_centroid(cycle);
      if (guarded_register(address)) add_guard(cycle);
      case (1)
        address == ADDR_CTRL: ctrl = data & 'h3;
        address == ADDR_COMMAND: command(cycle, data);
        address == ADDR_FRAME_LEN_LO: frame_len = (frame_len & 'hFFFF0000) | data;
        address == ADDR_FRAME_LEN_HI: frame_len = (frame_len & 'hFFFF) | (data << 16);
        address == ADDR_BANK_MASK: begin
          bank_mask = data & ALL_BANKS;
          last_shadow_write = cycle;
        end
        address == ADDR_GATE_WINDOW: begin
          gate_window = data & 'h1F1F;
          last_shadow_write = cycle;
        end
        address == ADDR_TRK_CTRL: begin
          bit was_on = trk_ctrl[0];
          trk_ctrl = data & 'h07F1;
          if (trk_ctrl[0] && !was_on) begin
            track_sum = 0;
            track_count = 0;
            track_centroid = centroid_init;
          end
          if (!trk_ctrl[0]) begin
            switches.delete();
            published = centroid_init;
          end
        end
        address == ADDR_CENTROID_INIT: begin
          centroid_init = data & 'h3FF;
          if (!trk_ctrl[0]) published = centroid_init;
        end
        address >= ADDR_EDGE && address <= ADDR_EDGE + 32: begin
          edges[address - ADDR_EDGE] = data & 'h1FFF;
          last_shadow_write = cycle;
        end
        address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 32: begin
          weight[address - ADDR_WEIGHT] = data & 'hFF;
          last_shadow_write = cycle;
        end
        address >= ADDR_SKEW0 && address < ADDR_SKEW1 + COLUMNS: begin
          int lane = (address >= ADDR_SKEW1);
          int column = address - (lane ? ADDR_SKEW1 : ADDR_SKEW0);
          case (table_outcome(lane))
            TABLE_REFUSED: flags |= 1 << FLAG_TABLE_REFUSED;
            TABLE_EITHER: begin
              table_flag_unknown();
              skew_known[lane][column] = 0;
            end
            default: begin
              skew[lane][column] = data;
              skew_known[lane][column] = 1;
            end
          endcase
        end
        mapped(address): begin
          if (readonly_write_flags) flags |= 1 << FLAG_ADDRESS;
          else flags_unknown |= 1 << FLAG_ADDRESS;
        end
        default: flags |= 1 << FLAG_ADDRESS;
      endcase
    endfunction

    function void command(longint cycle, int data);
      if (data[CMD_CLEAR_COUNTERS]) begin
        add_guard(cycle);
        counter_base = cycle + guard_after;
        refs.delete();
      end
      if (data[CMD_CLEAR_FLAGS]) begin
        flags = 0;
        flags_unknown = 0;
      end
      if (data[CMD_SOFT_RESET]) begin
        reset(cycle, 1);
      end
    endfunction

    // A BIST run overwrites every macro: the skew tables and the spectrum
    // store no longer hold what was written to them.
    function void macros_overwritten();
      for (int c = 0; c < COLUMNS; c++) begin
        skew_known[0][c] = 0;
        skew_known[1][c] = 0;
        store[c].delete();
      end
    endfunction

    function void bist_ran();
      macros_overwritten();
      ready = 0;
      if (ready_held_from < 0) ready_held_from = now + ready_hold_lag;
      bist_busy = 0;
      bist_unsure = 0;
    endfunction

    // The testbench saw BIST_BUSY at 1. The engines write from their first
    // cycles, so the macros' contents are lost even if a reset ends the run.
    function void bist_started();
      bist_ran();
      bist_busy = 1;
      bist_frame = frames.size() - 1;
    endfunction

    // A BIST request taken in the cycle that the testbench names, in which a
    // CTRL write of `control_written` may be taken too (-1 for none). The
    // start reads the lane enables of that cycle, so a write taken with it
    // must not have reached `ctrl` yet. Returns 1 when the run starts.
    // Every access that the testbench reports after this for the same cycle
    // is refused, as are those of the run.
    function bit bist_accept(int control_written = -1);
      bit enabling = control_written >= 0 && (control_written & 3) != 0;
      bist_unsure = 0;
      if (bist_busy || ctrl != 0 || enabling || draining || !ready) begin
        bist_result |= 1 << 12;
        return 0;
      end
      bist_started();
      bist_result = 'h8000;
      bist_result_high = 0;
      return 1;
    endfunction

    // BIST_BUSY fell at the end of a run that no reset cut: every word of
    // every macro reads 0, and READY stays 0 until the next reset. The frame
    // that collected during the run keeps no count, and the store reads as
    // its words. A swap held by the run may already have followed it.
    // REFUSED stays as a request during the run left it.
    function void bist_finished();
      int emptied = (bist_frame >= 0) ? bist_frame : frames.size() - 1;
      bist_ran();
      frames[emptied].zeroed = 1;
      for (int c = 0; c < COLUMNS; c++) begin
        skew[0][c] = 0;
        skew[1][c] = 0;
        skew_known[0][c] = 1;
        skew_known[1][c] = 1;
        store[c].delete();
        store[c].push_back(emptied);
      end
      bist_result = 'h6000 | (bist_result & (1 << 12));
      bist_result_high = 0;
    endfunction

    // The MBIST register's capture value from BIST_RESULT and, on the
    // 512-column part, BIST_RESULT_HI.
    static function logic [23:0] mbist_value(int result, int result_high);
      if (!WIDE_PART) return 24'(result & 'hFFFF);
      return {4'(result >> 12), 8'(result_high), 12'(result)};
    endfunction

    function logic [23:0] mbist_word();
      return mbist_value(bist_result, bist_result_high);
    endfunction

    // A write whose last bit came before rst_n fell, taken `lead` edges
    // before the edge at which the reset takes effect. From one edge before
    // it has acted, and a skew table write taken there reaches the table
    // whole at that edge. Taken at that edge (lead 0) it is lost, and one not
    // yet taken is discarded.
    function void write_before_reset(longint cycle, int address, int data, int lead);
      if (lead >= 1) write(cycle, address, data);
    endfunction

    // An SPI frame with a command byte other than read or write.
    function void bad_command();
      flags |= 1 << FLAG_SPI_COMMAND;
    endfunction

    static function bit mapped(int address);
      if (address <= 'h0019) return 1;
      if (WIDE_PART && address == ADDR_BIST_RESULT_HI) return 1;
      if (address >= ADDR_EDGE && address <= ADDR_EDGE + 32) return 1;
      if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 32) return 1;
      if (address >= ADDR_SKEW0 && address < ADDR_SKEW1 + COLUMNS) return 1;
      if (address >= ADDR_SPECTRUM && address < ADDR_SPECTRUM + 4 * COLUMNS) return 1;
      return 0;
    endfunction

    // host reads: the expected value and the bits that can be known

    function void read(longint cycle, int address, output int value, output int care);
      bit kept_response = 0;
      value = 0;
      care = 'hFFFF;
      if (cycle > now) now = cycle;
      settle_centroid(cycle);
      case (1)
        address == ADDR_ID: value = CHIP_ID;
        address == ADDR_CTRL: value = ctrl;
        address == ADDR_COMMAND: value = 0;
        address == ADDR_STATUS: begin
          value = ready | (draining << 1) | (swap_held << 2) | ((frame_count & 1) << 3) | (bist_busy << 4);
          if (bist_unsure) care &= ~'h11;
        end
        address == ADDR_FLAGS: begin
          if (loss_certain()) flags |= 1 << FLAG_EVENT_LOST;
          value = flags;
          care = 'hFFFF & ~flags_unknown;
          if (loss_possible() && !loss_certain()) care &= ~(1 << FLAG_EVENT_LOST);
        end
        address == ADDR_FRAME_LEN_LO: value = frame_len & 'hFFFF;
        address == ADDR_FRAME_LEN_HI: value = (frame_len >> 16) & 'hFFFF;
        address == ADDR_FRAME_COUNT: value = frame_count;
        address == ADDR_SPECTRUM_FRAME: value = spectrum_frame;
        address == ADDR_BANK_MASK: value = bank_mask;
        address == ADDR_BANK_MASK_NOW: value = current().mask;
        address == ADDR_GATE_WINDOW: value = gate_window;
        address == ADDR_TRK_CTRL: value = trk_ctrl;
        address == ADDR_CENTROID_INIT: value = centroid_init;
        address == ADDR_CENTROID: value = published;
        address == ADDR_BIST_RESULT: value = bist_result;
        WIDE_PART && address == ADDR_BIST_RESULT_HI: value = bist_result_high;
        address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 10: care = 0;
        address >= ADDR_EDGE && address <= ADDR_EDGE + 32: begin
          value = sign13(edges[address - ADDR_EDGE]) & 'hFFFF;
        end
        address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 32: value = weight[address - ADDR_WEIGHT];
        address >= ADDR_SKEW0 && address < ADDR_SKEW1 + COLUMNS: begin
          int lane = (address >= ADDR_SKEW1);
          int column = address - (lane ? ADDR_SKEW1 : ADDR_SKEW0);
          case (table_outcome(lane))
            TABLE_REFUSED: begin
              flags |= 1 << FLAG_TABLE_REFUSED;
              value = 0;
            end
            TABLE_EITHER: begin
              table_flag_unknown();
              care = 0;
            end
            default: begin
              value = skew[lane][column];
              if (!skew_known[lane][column]) care = 0;
            end
          endcase
        end
        address >= ADDR_SPECTRUM && address < ADDR_SPECTRUM + 4 * COLUMNS: begin
          care = ((address & 3) == 3) ? 'hFFFF : 0;
          case (spectrum_outcome(address))
            TABLE_REFUSED: begin
              flags |= 1 << FLAG_TABLE_REFUSED;
              value = response;
              care = response_care;
              kept_response = 1;
            end
            TABLE_EITHER: table_flag_unknown();
            default: ;
          endcase
        end
        default: flags |= 1 << FLAG_ADDRESS;
      endcase
      if (!kept_response) begin
        response = value;
        response_care = care;
      end
    endfunction

    // A read command that the SPI target fetched ahead and never shifted
    // out. It loads the response register as any read does, and sets no flag.
    function void fetched(int address);
      int saved_flags = flags;
      int saved_unknown = flags_unknown;
      int value;
      int care;
      read(now, address, value, care);
      flags = saved_flags;
      flags_unknown = saved_unknown;
    endfunction

  endclass

endpackage
