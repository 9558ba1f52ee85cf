`timescale 1ns/1ps
// Drivers, monitors and runs of the top-level testbench
package sundial_bench;

  import sundial_model::*;

  // event generators
  localparam int GEN_OFF = 0;
  localparam int GEN_UNIFORM = 1;
  localparam int GEN_BANK = 2;
  localparam int GEN_SCRIPT = 3;
  localparam int GEN_NOISE = 4;
  localparam int GEN_HOLD = 5;
  localparam int GEN_FLOOD = 6;

  typedef struct {
    bit valid;
    bit is_ref;
    int column;
    int ts;
    bit may_lose;
  } lane_event_t;

  // TAP controller states and instructions
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] OP_EXTEST = 4'b0000;
  localparam logic [3:0] OP_IDCODE = 4'b0001;
  localparam logic [3:0] OP_SAMPLE = 4'b0010;
  localparam logic [3:0] OP_MBIST = 4'b1000;
  localparam logic [3:0] OP_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = CHIP_IDCODE;

  // scripted event patterns
  localparam int SCRIPT_WORD = 1;
  localparam int SCRIPT_PAIR = 2;
  localparam int SCRIPT_MIX = 3;
  localparam int SCRIPT_TURNS = 4;
  localparam int SCRIPT_TRACKER = 5;
  localparam int SCRIPT_SATURATE = 6;
  localparam int SCRIPT_TWO_WORDS = 7;

  // epochs of the tracker run, in reference photons as a power of two
  localparam int TRACKER_EPOCH_LOG2 = 2;

  // accesses that the BIST probes make
  localparam int PROBE_STATUS = 0;
  localparam int PROBE_READ = 1;
  localparam int PROBE_WRITE = 2;

  // longest scan chain that the testbench can find, and bits compared after it
  localparam int SCAN_LONGEST = 4096;
  localparam int SCAN_COMPARED = 256;

  typedef string name_list_t[$];

  // the runs of a +test value, separated by commas
  function automatic name_list_t test_list(string text);
    name_list_t names;
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    return names;
  endfunction

  class chip_bench;

    virtual sundial_pins pins;

    // The chip's outputs, kept up to date by the testbench module.
    logic [3:0] status_level;
    logic       miso_level;
    logic       tdo_level;

    // run options
    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 10.0;
    real    spi_period_ns = 40.1;
    real    tck_period_ns = 50.3;
    real    drive_delay_ns;
    int     timer_tolerance = 2;
    int     held_window = 16;
    bit     verbose = 0;

    chip_model model;
    int     failures = 0;

    // random numbers, reproducible from +seed in every simulator
    bit [63:0] random_state;

    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function automatic real random_real(real span);
      return span * (random32() % 10000) / 10000.0;
    endfunction

    // reporting
    int     max_failures = 20;

    function automatic void fail(string text);
      failures++;
      $display("BENCH FAIL %s: %s", test_name, text);
      if (failures > max_failures) $fatal(1, "BENCH FAIL %s: too many failures", test_name);
    endfunction

    function automatic void note(string text);
      $display("[%0t] %s: %s", $time, test_name, text);
    endfunction

    // cycle count, status monitor and event driver share one process, so
    // that each sees the others' edges in a fixed order
    longint cycle = 0;
    realtime posedge_time = 0;
    realtime prior_posedge_time = 0;

    // status monitor state
    bit      monitor_on = 0;
    bit      phase_known = 0;
    int      update_parity = 0;
    logic [3:0] status_after = '0;
    bit      status_sync = 0;
    bit      seen_ready = 0;
    bit      seen_drain = 0;
    bit      seen_pending = 0;
    int      swaps_seen = 0;
    int      drains_seen = 0;
    longint  swap_edge[$];
    longint  drain_end_edge[$];
    realtime swap_time[$];
    realtime drain_end_time[$];
    bit      follow_model = 1;
    longint  reset_cycle = 0;
    longint  ready_held_edges = 0;
    longint  ready_held_reported = -1;

    // the specification's longest drain, from a swap to its last spectrum word
    localparam int DRAIN_LIMIT = 4200;

    function automatic bit update_edge(longint edge_number);
      return phase_known && ((edge_number & 1) == update_parity);
    endfunction

    function automatic void check_drain_length(longint u);
      longint length = u - swap_edge[swap_edge.size() - 1];
      if (length > DRAIN_LIMIT) begin
        fail($sformatf("status[1] stayed high for %0d cycles from edge %0d, longer than a drain may take (%0d)", length,
                       swap_edge[swap_edge.size() - 1], DRAIN_LIMIT));
      end
    endfunction

    // READY may show only once the histogram clear after a reset has run
    function automatic void ready_seen(longint u);
      if (u - reset_cycle < 1024) begin
        fail($sformatf("READY shown %0d cycles after a reset, before a 1,024-cycle clear could end", u - reset_cycle));
      end
      if (follow_model) model.set_ready(u);
    endfunction

    // A value that the status pins took at update edge u, seen at edge u+1.
    // Right after a reset the old values are taken without action until
    // READY shows low.
    function automatic void status_seen(logic [3:0] value, longint u);
      if (status_sync) begin
        seen_ready = value[0];
        seen_drain = value[1];
        seen_pending = value[2];
        if (!value[0]) status_sync = 0;
        return;
      end
      if (value[2] !== seen_pending && value[2] === 1'b1) begin
        if (follow_model) model.swap_held = 1;
      end
      if (value[1] === 1'b1 && !seen_drain) begin
        swaps_seen++;
        swap_edge.push_back(u);
        swap_time.push_back(prior_posedge_time);
        if (follow_model) model.swap(u - 8, u);
      end else if (value[1] === 1'b0 && seen_drain) begin
        drains_seen++;
        drain_end_edge.push_back(u);
        drain_end_time.push_back(prior_posedge_time);
        check_drain_length(u);
        if (follow_model) model.drain_done();
      end else if (value[1] === 1'b1 && seen_drain && seen_pending && value[2] === 1'b0) begin
        // a held swap taken between two update edges with no idle edge shown
        drains_seen++;
        swaps_seen++;
        drain_end_edge.push_back(u);
        drain_end_time.push_back(prior_posedge_time);
        check_drain_length(u);
        swap_edge.push_back(u);
        swap_time.push_back(prior_posedge_time);
        if (follow_model) begin
          model.drain_done();
          model.swap(u - held_window, u);
        end
      end
      if (value[0] === 1'b1 && !seen_ready) begin
        ready_seen(u);
      end else if (value[0] === 1'b0 && seen_ready) begin
        if (follow_model) model.ready = 0;
      end
      seen_ready = value[0];
      seen_drain = value[1];
      seen_pending = value[2];
    endfunction

    // status pins may change only right after an update edge
    realtime status_change_times[$];

    function automatic void status_changed(logic [3:0] value);
      status_change_times.push_back($realtime);
      if (status_change_times.size() > 16) void'(status_change_times.pop_front());
      if (verbose) note($sformatf("status %b at edge %0d", value, cycle));
      if (monitor_on && phase_known && !pins.test_mode) begin
        if (!update_edge(cycle)) begin
          fail($sformatf("status changed to %b after edge %0d, which is not an update edge", value, cycle));
        end else if ($realtime - posedge_time > 8.0) begin
          fail($sformatf("status changed %0.2f ns after its update edge", $realtime - posedge_time));
        end
      end
    endfunction

    // The MBIST result as the clk domain holds it, one sample between each
    // two edges. DONE must rise alone, one edge after BUSY falls and PASS
    // and the fail bits load, so that a TAP capture at any time reads a
    // whole verdict. The testbench module feeds it where it may probe the
    // design (SUNDIAL_RESULT_PROBE).
    bit          result_probed = 0;
    logic [23:0] result_level;
    int          result_ends = 0;
    int          result_clashes = 0;

    task automatic result_monitor();
      logic [23:0] earlier = '0;
      bit          earlier_valid = 0;
      logic [23:0] later;
      logic [23:0] watched = (24'(1) << MBIST_WIDTH) - 1;
      logic [23:0] moved;
      string names;
      watched[MBIST_DONE] = 1'b0;
      watched[MBIST_REFUSED] = 1'b0;
      forever begin
        @(posedge pins.clk);
        #(drive_delay_ns);
        later = result_level;
        if (earlier_valid && monitor_on && earlier[MBIST_DONE] === 1'b0 && later[MBIST_DONE] === 1'b1) begin
          result_ends++;
          moved = (earlier ^ later) & watched;
          if (moved !== '0) begin
            result_clashes++;
            names = "";
            if (moved[MBIST_BUSY]) names = " BUSY";
            if (moved[MBIST_DONE - 1]) names = {names, " PASS"};
            if ((moved & ((24'(1) << MBIST_REFUSED) - 1)) != 0) names = {names, " fail bits"};
            fail($sformatf("DONE rose at edge %0d with a change of%s, MBIST result %0h then %0h", cycle, names,
                           earlier[MBIST_WIDTH-1:0], later[MBIST_WIDTH-1:0]));
          end
        end
        earlier = later;
        earlier_valid = monitor_on;
      end
    endtask

    // event generator settings

    int      generator = GEN_OFF;
    int      rate_percent = 100;
    int      gated_percent = 0;
    int      one_bank = 0;
    bit      lane1_may_lose = 0;
    bit      pause = 0;
    bit      pins_to_model = 1;
    int      columns[$];
    int      avoid_banks = 0;
    longint  avoid_from = 0;
    longint  avoid_to = 0;
    longint  offered_cycles = 0;
    longint  offered_events = 0;
    bit      count_offered = 0;
    bit      exact_counters = 1;

    task automatic edge_loop();
      logic [3:0] value;
      forever begin
        @(posedge pins.clk);
        cycle++;
        prior_posedge_time = posedge_time;
        posedge_time = $realtime;

        // READY held low from a BIST until the reset after it
        if (monitor_on && !pins.test_mode && model.ready_held_from >= 0 && cycle >= model.ready_held_from) begin
          ready_held_edges++;
          if (status_level[0] === 1'b1 && ready_held_reported != model.ready_held_from) begin
            ready_held_reported = model.ready_held_from;
            fail($sformatf("status[0] reads 1 at edge %0d after a BIST, before the reset that must follow it", cycle));
          end
        end

        // sample on the edges between updates
        if (monitor_on && phase_known && !update_edge(cycle)) begin
          status_seen(status_level, cycle - 1);
        end

        #(drive_delay_ns);

        // phase and stability after the edge
        value = status_level;
        if (monitor_on && !pins.test_mode) begin
          if (!phase_known) begin
            if (value[3] !== status_after[3] && !$isunknown(value)) begin
              phase_known = 1;
              update_parity = int'(cycle & 1);
              if (value[0] === 1'b1 && !status_sync) ready_seen(cycle);
              seen_ready = value[0];
              seen_drain = value[1];
              seen_pending = value[2];
            end
          end else if (update_edge(cycle)) begin
            if (value[3] === status_after[3]) fail($sformatf("status[3] did not toggle at update edge %0d", cycle));
          end else if (value !== status_after) begin
            fail($sformatf("status moved from %b to %b at edge %0d between updates", status_after, value, cycle));
          end
        end
        status_after = value;

        drive_events(cycle + 1);
      end
    endtask

    // events

    // In one bank, lane 0 takes the even columns and lane 1 the odd ones.
    function automatic int pick_column(int lane, longint capture);
      int column;
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (generator == GEN_BANK) column = one_bank * 64 + 2 * random_range(0, 31) + lane;
        else if (columns.size() > 0) column = columns[random_range(0, columns.size() - 1)];
        else column = random_range(0, COLUMNS - 1);
        if (capture < avoid_from || capture > avoid_to || !avoid_banks[column >> 6]) begin
          return column;
        end
      end
      return -1;
    endfunction

    // a timestamp whose corrected time is t, or -1 when none fits in 10 bits
    function automatic int stamp_for(int lane, int column, longint capture, int t);
      int ts = t + model.skew_value(lane, column) + model.centroid_at(capture);
      if (ts < 0 || ts > 1023) return -1;
      return ts;
    endfunction

    function automatic int pick_time(bit outside);
      int low = model.window_low();
      int high = model.window_high();
      if (!outside) return random_range(low, high - 1);
      if (chance(50)) return low - random_range(1, 40);
      return high + random_range(0, 40);
    endfunction

    function automatic lane_event_t random_event(int lane, longint capture);
      lane_event_t e;
      e.valid = 0;
      e.is_ref = 0;
      e.may_lose = lane1_may_lose && lane == 1;
      if (!chance(rate_percent)) return e;
      e.column = pick_column(lane, capture);
      if (e.column < 0) return e;
      for (int attempt = 0; attempt < 16; attempt++) begin
        e.ts = stamp_for(lane, e.column, capture, pick_time(chance(gated_percent)));
        if (e.ts >= 0) begin
          e.valid = 1;
          return e;
        end
      end
      return e;
    endfunction

    function automatic lane_event_t noise_event();
      lane_event_t e;
      e.valid = chance(60);
      e.is_ref = chance(10);
      e.column = random_range(0, COLUMNS - 1);
      e.ts = random_range(0, 1023);
      e.may_lose = 0;
      return e;
    endfunction

    // Both lanes every cycle, lane 0 always a reference photon and lane 1
    // in half the cycles, at any column and time.
    function automatic lane_event_t flood_event(int lane);
      lane_event_t e;
      e.valid = 1;
      e.is_ref = lane == 0 || chance(50);
      e.column = random_range(0, COLUMNS - 1);
      e.ts = random_range(1, 1023);
      e.may_lose = 0;
      return e;
    endfunction

    function automatic void drive_events(longint capture);
      lane_event_t e[2];
      if (generator == GEN_HOLD) return;
      for (int lane = 0; lane < 2; lane++) begin
        e[lane].valid = 0;
        e[lane].is_ref = 0;
        e[lane].column = 0;
        e[lane].ts = 0;
        e[lane].may_lose = 0;
      end
      if (!pause) begin
        case (generator)
          GEN_UNIFORM, GEN_BANK: begin
            e[0] = random_event(0, capture);
            e[1] = random_event(1, capture);
          end
          GEN_SCRIPT: begin
            e[0] = script_event(0, capture);
            e[1] = script_event(1, capture);
          end
          GEN_NOISE: begin
            e[0] = noise_event();
            e[1] = noise_event();
          end
          GEN_FLOOD: begin
            e[0] = flood_event(0);
            e[1] = flood_event(1);
          end
          default: ;
        endcase
      end

      pins.ev0_valid = e[0].valid;
      pins.ev0_ref = e[0].valid & e[0].is_ref;
      pins.ev1_valid = e[1].valid;
      pins.ev1_ref = e[1].valid & e[1].is_ref;
      if (e[0].valid) begin
        pins.ev0_col = e[0].column[COLUMN_BITS-1:0];
        pins.ev0_ts = e[0].ts[9:0];
      end
      if (e[1].valid) begin
        pins.ev1_col = e[1].column[COLUMN_BITS-1:0];
        pins.ev1_ts = e[1].ts[9:0];
      end

      if (count_offered && e[0].valid && e[1].valid) offered_cycles++;
      if (count_offered) offered_events += e[0].valid + e[1].valid;
      if (pins_to_model) begin
        for (int lane = 0; lane < 2; lane++) begin
          model.pin_event(capture, lane, e[lane].valid, e[lane].is_ref, e[lane].column, e[lane].ts, 0, e[lane].may_lose);
        end
        if (generator == GEN_SCRIPT) script_after(capture);
      end
    endfunction

    // SPI host, mode 0, with spi_cs_n raised half a period after the last edge
    realtime spi_rise_time = 0;
    realtime spi_select_time = 0;
    longint  spi_rise_cycle = 0;
    int      spi_rises = 0;
    bit      spi_active = 0;

    function automatic void miso_changed();
      if (monitor_on && !pins.spi_cs_n && $realtime != spi_rise_time && $realtime != spi_select_time) begin
        fail($sformatf("spi_miso changed at %0t, not on a rising spi_sclk edge", $realtime));
      end
    endfunction

    task automatic spi_bit(input bit out_bit, output bit in_bit);
      pins.spi_mosi = out_bit;
      #(spi_period_ns / 2.0);
      in_bit = miso_level;
      spi_rise_time = $realtime;
      spi_rise_cycle = cycle;
      spi_rises++;
      pins.spi_sclk = 1'b1;
      #(spi_period_ns / 2.0);
      pins.spi_sclk = 1'b0;
    endtask

    // spi_cs_n falls at a random time within a period, or at `select_at`
    task automatic spi_begin(input realtime select_at = -1);
      wait (!spi_active);
      spi_active = 1;
      if (select_at < 0) begin
        #(random_real(spi_period_ns));
      end else if (select_at < $realtime) begin
        fail($sformatf("an SPI frame due at %0t could only start at %0t", select_at, $realtime));
      end else begin
        #(select_at - $realtime);
      end
      spi_rises = 0;
      spi_select_time = $realtime;
      pins.spi_cs_n = 1'b0;
    endtask

    task automatic spi_end();
      spi_select_time = $realtime;
      pins.spi_cs_n = 1'b1;
      pins.spi_mosi = 1'b0;
      #(spi_period_ns / 2.0);
      spi_active = 0;
    endtask

    task automatic spi_shift(input int value, input int width, input bit quiet_miso);
      bit in_bit;
      for (int i = width - 1; i >= 0; i--) begin
        spi_bit(value[i], in_bit);
        if (quiet_miso && in_bit !== 1'b0) fail($sformatf("spi_miso is %b outside the data bits", in_bit));
      end
    endtask

    // A write burst; each word reaches the model at its last rising edge.
    // With `to_model` clear the caller tells the model itself.
    task automatic spi_write(input int address, input int words[$], input int extra_bits = 0,
                             input realtime select_at = -1, input bit to_model = 1);
      spi_begin(select_at);
      spi_shift('h02, 8, 1);
      spi_shift(address, 16, 1);
      foreach (words[i]) begin
        spi_shift(words[i], 16, 1);
        if (pins.rst_n === 1'b1 && to_model) model.write(spi_rise_cycle, (address + i) & 'hFFFF, words[i]);
      end
      if (extra_bits > 0) spi_shift(random32(), extra_bits, 1);
      spi_end();
    endtask

    task automatic write_register(input int address, input int value);
      int words[$];
      words.push_back(value);
      spi_write(address, words);
    endtask

    // A write with the lanes quiet around the edge where it is taken.
    task automatic write_quiet(input int address, input int value);
      bit was_paused = pause;
      pause = 1;
      repeat (model.guard_before + 4) @(posedge pins.clk);
      write_register(address, value);
      repeat (model.guard_after + 4) @(posedge pins.clk);
      pause = was_paused;
    endtask

    // A read burst; every word is compared with the model where it can know it.
    task automatic spi_read(input int address, input int count, output int words[$], input bit compare = 1,
                            input realtime select_at = -1);
      bit in_bit;
      int word;
      int expected;
      int care;
      words.delete();
      spi_begin(select_at);
      spi_shift('h03, 8, 1);
      spi_shift(address, 16, 1);
      spi_shift(0, 8, 1);
      for (int w = 0; w < count; w++) begin
        word = 0;
        for (int i = 15; i >= 0; i--) begin
          spi_bit(1'b0, in_bit);
          word[i] = in_bit;
        end
        words.push_back(word & 'hFFFF);
        if (compare) begin
          model.read(spi_rise_cycle, (address + w) & 'hFFFF, expected, care);
          if (((word ^ expected) & care) != 0) begin
            fail($sformatf("read of %04h gave %04h, expected %04h (bits %04h)", (address + w) & 'hFFFF,
                           word & 'hFFFF, expected & 'hFFFF, care));
          end
        end
      end
      // the two words fetched ahead load the response register
      if (compare) begin
        model.fetched((address + count) & 'hFFFF);
        model.fetched((address + count + 1) & 'hFFFF);
      end else begin
        model.response_care = 0;
      end
      spi_end();
    endtask

    task automatic read_register(input int address, output int value, input bit compare = 1);
      int words[$];
      spi_read(address, 1, words, compare);
      value = words[0];
    endtask

    task automatic expect_register(input int address, input int value, input string what);
      int got;
      read_register(address, got, 0);
      if (got != value) fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address, got, value));
    endtask

    // counters read low word first, checked against the model's ranges
    longint counter_value[5];

    task automatic read_counters(input string what);
      int words[$];
      longint low[5];
      longint high[5];
      string names[5] = '{"CNT_BINNED", "CNT_GATED", "CNT_MASKED", "CNT_LOST", "CNT_REF"};
      bit was_paused = pause;

      // the lanes stay quiet from before the read until the model is asked
      pause = 1;
      repeat (16) @(posedge pins.clk);
      spi_read(ADDR_COUNTERS, 10, words);
      model.counter_ranges(low, high);
      pause = was_paused;
      for (int k = 0; k < 5; k++) begin
        if (exact_counters && low[k] != high[k]) begin
          fail($sformatf("%s: the model can only bound %s (%0d to %0d)", what, names[k], low[k], high[k]));
        end
        counter_value[k] = longint'(words[2 * k]) | (longint'(words[2 * k + 1]) << 16);
        if (counter_value[k] < low[k] || counter_value[k] > high[k]) begin
          fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, names[k], counter_value[k], low[k], high[k]));
        end
      end
      note($sformatf("%s: binned %0d gated %0d masked %0d lost %0d ref %0d", what, counter_value[0],
                     counter_value[1], counter_value[2], counter_value[3], counter_value[4]));
    endtask

    // spectrum words, parts 0 to 2 of each column in one burst
    logic [47:0] spectrum_word[COLUMNS];

    task automatic read_spectrum(input int first, input int count);
      int words[$];
      spi_read(ADDR_SPECTRUM + 4 * first, 4 * count, words);
      for (int i = 0; i < count; i++) begin
        logic [47:0] word = {words[4 * i + 2][15:0], words[4 * i + 1][15:0], words[4 * i][15:0]};
        spectrum_word[first + i] = word;
        model.check_store(first + i, word);
      end
    endtask

    // reads every column of the current column set, one burst per run of columns
    task automatic read_spectrum_set();
      int first;
      int count;
      int sorted[$] = columns;
      sorted.sort();
      first = -1;
      count = 0;
      foreach (sorted[i]) begin
        if (first >= 0 && sorted[i] == first + count) begin
          count++;
        end else begin
          if (first >= 0) read_spectrum(first, count);
          first = sorted[i];
          count = 1;
        end
      end
      if (first >= 0) read_spectrum(first, count);
    endtask

    // TAP host; tms and tdi change on falling tck, tdo is sampled on rising

    tap_state_t tap_state = TAP_RESET;
    bit      tap_checked = 0;
    longint  update_dr_cycle = 0;
    logic    capture_clk;
    bit      capture_clk_clear;
    bit      tap_active = 0;

    function automatic tap_state_t tap_next(tap_state_t state, bit mode);
      case (state)
        TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return mode ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
      pins.tms = mode;
      pins.tdi = data_in;
      #(tck_period_ns / 2.0);
      data_out = tdo_level;
      if (tap_checked && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo_level !== 1'b1) begin
        fail($sformatf("tdo is %b in TAP state %s, where it must not be driven", tdo_level, tap_state.name()));
      end
      if (tap_state == TAP_CAPTURE_DR) begin
        real phase = $realtime - posedge_time;
        capture_clk = pins.clk;
        capture_clk_clear = (phase > 1.0 && phase < period_ns / 2.0 - 1.0) ||
                            (phase > period_ns / 2.0 + 1.0 && phase < period_ns - 1.0);
      end
      pins.tck = 1'b1;
      tap_state = tap_next(tap_state, mode);
      #(tck_period_ns / 2.0);
      pins.tck = 1'b0;
      if (tap_state == TAP_UPDATE_DR) update_dr_cycle = cycle;
    endtask

    task automatic tap_begin(input realtime start_at = -1);
      wait (!tap_active);
      tap_active = 1;
      if (start_at < 0) begin
        #(random_real(tck_period_ns));
      end else if (start_at < $realtime) begin
        fail($sformatf("a TAP shift due at %0t could only start at %0t", start_at, $realtime));
      end else begin
        #(start_at - $realtime);
      end
    endtask

    task automatic tap_end();
      tap_active = 0;
    endtask

    task automatic tap_idle(input int count);
      bit data_out;
      tap_begin();
      repeat (count) tap_step(0, 0, data_out);
      tap_end();
    endtask

    // five clocks with tms high reach Test-Logic-Reset from any state
    task automatic tap_logic_reset();
      bit data_out;
      tap_begin();
      repeat (5) tap_step(1, 0, data_out);
      if (tap_state != TAP_RESET) fail("the TAP host lost its state");
      tap_step(0, 0, data_out);
      tap_end();
    endtask

    task automatic tap_ir(input logic [3:0] opcode, output logic [3:0] captured);
      bit data_out;
      tap_begin();
      if (tap_state == TAP_RESET) tap_step(0, 0, data_out);
      tap_step(1, 0, data_out);
      tap_step(1, 0, data_out);
      tap_step(0, 0, data_out);
      tap_step(0, 0, data_out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, opcode[i], data_out);
        captured[i] = data_out;
      end
      tap_step(1, 0, data_out);
      tap_step(0, 0, data_out);
      tap_end();
    endtask

    // Shifts `width` bits through the selected data register, bit 0 first.
    // With `stop_after` set, the shift ends in Shift-DR after that many bits.
    task automatic tap_dr(input logic [63:0] data_in, input int width, output logic [63:0] data_out,
                          input int stop_after = 0, input bit end_in_update = 0, input realtime start_at = -1);
      bit bit_out;
      data_out = '0;
      tap_begin(start_at);
      if (tap_state == TAP_RESET) tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < width; i++) begin
        if (stop_after > 0 && i == stop_after) begin
          tap_end();
          return;
        end
        tap_step(i == width - 1, data_in[i], bit_out);
        data_out[i] = bit_out;
      end
      tap_step(1, 0, bit_out);
      if (!end_in_update) tap_step(0, 0, bit_out);
      tap_end();
    endtask


    // boundary register order, bit 0 nearest tdo
    function automatic logic [BOUNDARY_CELLS-1:0] boundary_vector(lane_event_t e0, bit clock_level, lane_event_t e1);
      logic [BOUNDARY_CELLS-1:0] v;
      lane_event_t lane_event[2];
      lane_event[0] = e0;
      lane_event[1] = e1;
      for (int lane = 0; lane < 2; lane++) begin
        int first = lane * (LANE_CELLS + 1);
        v[first] = lane_event[lane].valid;
        v[first + 1] = lane_event[lane].is_ref;
        for (int i = 0; i < COLUMN_BITS; i++) v[first + 2 + i] = lane_event[lane].column[i];
        for (int i = 0; i < 10; i++) v[first + 2 + COLUMN_BITS + i] = lane_event[lane].ts[i];
      end
      v[LANE_CELLS] = clock_level;
      return v;
    endfunction

    // IR and DR shifts that pass through Pause and Exit2 halfway, then a
    // capture with no shift; the instruction and IDCODE must come through whole
    task automatic tap_pauses();
      bit bit_out;
      logic [3:0] captured;
      logic [31:0] code;
      tap_begin();
      tap_step(1, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, OP_IDCODE[i], bit_out);
        captured[i] = bit_out;
        if (i == 1) begin
          tap_step(0, 0, bit_out);
          tap_step(0, 0, bit_out);
          tap_step(1, 0, bit_out);
          tap_step(0, 0, bit_out);
        end
      end
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      if (captured !== 4'b0101) fail($sformatf("instruction register captured %b in a paused shift", captured));

      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 12 || i == 31, 0, bit_out);
        code[i] = bit_out;
        if (i == 12) begin
          repeat (3) tap_step(0, 0, bit_out);
          tap_step(1, 0, bit_out);
          tap_step(0, 0, bit_out);
        end
      end
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      if (code !== IDCODE) fail($sformatf("IDCODE shifted %08h with a pause in the middle", code));

      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      if (tap_state != TAP_IDLE) fail("the TAP host lost its state");
      tap_end();
    endtask

    // A pattern shifted into the boundary register, held in Pause-DR and
    // shifted on must come out whole, so every cell passes both values.
    task automatic boundary_shift_through();
      bit bit_out;
      logic [BOUNDARY_CELLS-1:0] pattern;
      logic [BOUNDARY_CELLS-1:0] seen;
      pattern = BOUNDARY_CELLS'({random32(), random32()});
      pattern[1:0] = 2'b01;
      pattern[BOUNDARY_CELLS-1 -: 2] = 2'b10;
      tap_begin();
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < BOUNDARY_CELLS; i++) tap_step(i == BOUNDARY_CELLS - 1, pattern[i], bit_out);
      tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < BOUNDARY_CELLS; i++) begin
        tap_step(i == BOUNDARY_CELLS - 1, ~pattern[i], bit_out);
        seen[i] = bit_out;
      end
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_end();
      if (seen !== pattern) fail($sformatf("boundary register shifted %011h through, %011h came out", pattern, seen));
    endtask

    task automatic check_idcode(input string what);
      logic [63:0] out;
      tap_dr(64'h0, 32, out);
      if (out[31:0] !== IDCODE) fail($sformatf("%s: IDCODE shifted out %08h", what, out[31:0]));
    endtask

    // scan test

    // Random bits go into every chain while it shifts. Each status pin must
    // repeat its chain's input after a fixed delay, the chain's length, with
    // one polarity throughout. The RTL has no chain flops, so there the delay
    // is 0. The task ends with rst_n still low, for the caller to release.
    task automatic scan_shift(input string what);
      bit sent[4][$];
      bit seen[4][$];
      int total = SCAN_LONGEST + SCAN_COMPARED;
      monitor_on = 0;
      phase_known = 0;
      generator = GEN_OFF;
      @(posedge pins.clk);
      #(drive_delay_ns);
      pins.test_mode = 1'b1;
      pins.scan_en = 1'b1;
      for (int n = 0; n < total; n++) begin
        logic [3:0] value = 4'(random32());
        pins.scan_in = value;
        @(negedge pins.clk);
        for (int i = 0; i < 4; i++) begin
          sent[i].push_back(value[i]);
          seen[i].push_back(status_level[i]);
        end
        @(posedge pins.clk);
        #(drive_delay_ns);
      end
      // A shifted netlist holds random values in every domain, the clk side
      // of the TAP's BIST request included, so both resets fall before test
      // mode ends and releases them.
      pins.scan_en = 1'b0;
      pins.scan_in = '0;
      pins.rst_n = 1'b0;
      pins.trst_n = 1'b0;
      tap_state = TAP_RESET;
      @(posedge pins.clk);
      #(drive_delay_ns);
      pins.test_mode = 1'b0;
      #(tck_period_ns * 2);
      pins.trst_n = 1'b1;

      for (int i = 0; i < 4; i++) begin
        int length = -1;
        bit invert = 0;
        for (int delay = 0; delay <= SCAN_LONGEST && length < 0; delay++) begin
          for (int flip = 0; flip < 2 && length < 0; flip++) begin
            bit match = 1;
            for (int n = total - SCAN_COMPARED; n < total && match; n++) begin
              if (seen[i][n] !== (sent[i][n - delay] ^ flip[0])) match = 0;
            end
            if (match) begin
              length = delay;
              invert = flip[0];
            end
          end
        end
        if (length < 0) begin
          fail($sformatf("%s: status[%0d] does not repeat scan_in[%0d] within %0d edges", what, i, i, SCAN_LONGEST));
          continue;
        end
        for (int n = length; n < total; n++) begin
          if (seen[i][n] !== (sent[i][n - length] ^ invert)) begin
            fail($sformatf("%s: chain %0d gave a wrong bit %0d edges into the shift", what, i, n));
            break;
          end
        end
        if (invert) note($sformatf("%s: chain %0d shifts through %0d flops, inverted", what, i, length));
        else note($sformatf("%s: chain %0d shifts through %0d flops", what, i, length));
      end
    endtask

    // A planted fault in one macro (+stuck_macro=N, its fail bit) makes the
    // BIST of the tap run end without PASS, with that bit alone set.
    int      stuck_macro = -1;

    function automatic int done_result();
      if (stuck_macro < 0) return 'h6000;
      if (stuck_macro < 12) return 'h4000 | (1 << stuck_macro);
      return 'h4000;
    endfunction

    function automatic int done_result_high();
      if (stuck_macro < 12) return 0;
      return 1 << (stuck_macro - 12);
    endfunction

    // waits

    task automatic wait_until_ready(input string what);
      int limit = 4000;
      while (!(monitor_on && phase_known && seen_ready && !status_sync) && limit > 0) begin
        @(posedge pins.clk);
        limit--;
      end
      if (limit == 0) fail($sformatf("%s: status[0] did not show READY", what));
    endtask

    task automatic wait_swap(input int swaps_before, input string what, input int limit = 6000);
      while (swaps_seen <= swaps_before && limit > 0) begin
        @(posedge pins.clk);
        limit--;
      end
      if (limit == 0) fail($sformatf("%s: status[1] did not rise after a swap request", what));
    endtask

    task automatic wait_drain(input int drains_before, input string what, input int limit = 6000);
      while (drains_seen <= drains_before && limit > 0) begin
        @(posedge pins.clk);
        limit--;
      end
      if (limit == 0) fail($sformatf("%s: status[1] did not fall at the end of a drain", what));
    endtask

    task automatic request_swap(input string what);
      int swaps_before = swaps_seen;
      write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      wait_swap(swaps_before, what);
    endtask

    task automatic swap_and_drain(input string what);
      int drains_before = drains_seen;
      request_swap(what);
      wait_drain(drains_before, what);
    endtask

    // resets

    // Both resets are low from time zero, rise for a few cycles and fall
    // again. A simulator applies an asynchronous reset on its falling edge,
    // and the reset synchronizers' outputs have none until they have been high.
    // For the same reason spi_cs_n falls and rises once while rst_n is low, so
    // that the SPI framing leaves a random start state.
    task automatic start_chip();
      monitor_on = 0;
      phase_known = 0;
      repeat (4) @(posedge pins.clk);
      #(random_real(period_ns));
      pins.rst_n = 1'b1;
      pins.trst_n = 1'b1;
      repeat (4) @(posedge pins.clk);
      #(random_real(period_ns));
      pins.rst_n = 1'b0;
      pins.trst_n = 1'b0;
      pins.spi_cs_n = 1'b0;
      repeat (2) @(posedge pins.clk);
      pins.spi_cs_n = 1'b1;
      repeat (random_range(4, 12)) @(posedge pins.clk);
      #(random_real(period_ns));
      pins.trst_n = 1'b1;
      #(random_real(period_ns));
      pins.rst_n = 1'b1;
      model.reset(cycle, 0);
      reset_cycle = cycle;
      repeat (3) @(posedge pins.clk);
      monitor_on = 1;
      tap_checked = 1;
      wait_until_ready("start");
    endtask

    task automatic pulse_rst_n(input int length, input realtime fall_at = -1);
      if (fall_at < 0) #(random_real(period_ns));
      else if (fall_at > $realtime) #(fall_at - $realtime);
      monitor_on = 0;
      phase_known = 0;
      pins.rst_n = 1'b0;
      model.reset(cycle, 0);
      repeat (length) @(posedge pins.clk);
      #(random_real(period_ns));
      pins.rst_n = 1'b1;
      reset_cycle = cycle;
      repeat (3) @(posedge pins.clk);
      seen_ready = 0;
      seen_drain = 0;
      seen_pending = 0;
      monitor_on = 1;
    endtask

    task automatic soft_reset();
      status_sync = 1;
      write_register(ADDR_COMMAND, 1 << CMD_SOFT_RESET);
      reset_cycle = spi_rise_cycle;
    endtask

    // settings

    int edge_setting[33];
    int weight_setting[32];

    task automatic write_edges();
      int words[$];
      foreach (edge_setting[i]) words.push_back(edge_setting[i] & 'hFFFF);
      spi_write(ADDR_EDGE, words);
    endtask

    task automatic write_weights();
      int words[$];
      foreach (weight_setting[i]) words.push_back(weight_setting[i]);
      spi_write(ADDR_WEIGHT, words);
    endtask

    // increasing edges from `low` with steps of `step_low` to `step_high`
    function automatic void random_edges(int low, int step_low, int step_high);
      edge_setting[0] = low;
      for (int i = 1; i < 33; i++) edge_setting[i] = edge_setting[i - 1] + random_range(step_low, step_high);
    endfunction

    function automatic void random_weights(int high);
      foreach (weight_setting[i]) weight_setting[i] = random_range(0, high);
    endfunction

    // column sets: `count` neighbouring columns in each bank
    function automatic void columns_per_bank(int count);
      columns.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        int first = bank * 64 + random_range(0, 64 - count);
        for (int c = first; c < first + count; c++) columns.push_back(c);
      end
    endfunction

    function automatic void all_columns();
      columns.delete();
      for (int c = 0; c < COLUMNS; c++) columns.push_back(c);
    endfunction

    // skew entries of the columns in `columns`, both lanes, one burst per run
    task automatic load_skew(input int span);
      int sorted[$] = columns;
      int words[$];
      int first;
      sorted.sort();
      for (int lane = 0; lane < 2; lane++) begin
        first = -1;
        words.delete();
        foreach (sorted[i]) begin
          if (first >= 0 && sorted[i] == first + words.size()) begin
            words.push_back(random_skew(span));
          end else begin
            if (first >= 0) spi_write(table_address(lane, first), words);
            first = sorted[i];
            words.delete();
            words.push_back(random_skew(span));
          end
        end
        if (first >= 0) spi_write(table_address(lane, first), words);
      end
    endtask

    // a skew in [-span, span] with noise in the unused top bits
    function automatic int random_skew(int span);
      int value = random_range(-span, span) & 'hFFF;
      return value | (random_range(0, 15) << 12);
    endfunction

    // scripted events for the directed runs
    int      script = 0;
    longint  script_start = 0;
    int      script_column[8];
    int      script_bin[8];
    int      script_excess = 0;
    longint  probe_epoch = -1000;
    int      probe_old = 0;
    int      probe_new = 0;
    int      probe_next_column = 0;
    int      probe_columns[$];
    int      background_columns[$];
    longint  last_epoch_seen = -1000;
    bit      ev0_ref_pending = 0;
    int      reference_center = 300;

    // an event of column c in bin b of the collecting frame's edges
    function automatic lane_event_t bin_event(int lane, longint capture, int column, int bin);
      lane_event_t e;
      int low = edge_setting[bin];
      int high = edge_setting[bin + 1] - 1;
      e.valid = 0;
      e.is_ref = 0;
      e.column = column;
      e.may_lose = 0;
      e.ts = stamp_for(lane, column, capture, random_range(low, high));
      if (e.ts < 0) begin
        fail($sformatf("no timestamp fits bin %0d of column %0d", bin, column));
        return e;
      end
      e.valid = 1;
      return e;
    endfunction

    function automatic lane_event_t script_event(int lane, longint capture);
      lane_event_t e;
      longint step = capture - script_start;
      e.valid = 0;
      e.is_ref = 0;
      e.may_lose = 0;
      e.column = 0;
      e.ts = 0;
      case (script)
        // lane 0 alternates the two bins of one word, lane 1 repeats one bin
        SCRIPT_WORD: begin
          if (lane == 0) e = bin_event(0, capture, script_column[0], script_bin[0] + int'(step & 1));
          else e = bin_event(1, capture, script_column[1], script_bin[1]);
        end
        // both lanes on one bin in one cycle, then both halves of one word, with an idle cycle after each
        SCRIPT_PAIR: begin
          case (step % 4)
            0: e = bin_event(lane, capture, script_column[2], script_bin[2]);
            2: e = bin_event(lane, capture, script_column[3], script_bin[3] + lane);
            default: ;
          endcase
        end
        // random hits on two words of two columns of one bank, at most one a cycle on average
        SCRIPT_MIX: begin
          if (lane == 0 || script_excess < 2) begin
            if (chance(50)) begin
              int pick = random_range(0, 1);
              e = bin_event(lane, capture, script_column[4 + pick], script_bin[4 + pick] + random_range(0, 1));
            end
          end
        end
        // two words of one bank in turn on each lane, so that every read
        // meets the write of the word before last
        SCRIPT_TWO_WORDS: begin
          int pick = 2 * lane + int'(step & 1);
          e = bin_event(lane, capture, script_column[pick], script_bin[pick]);
        end
        // one bin of one column, the lanes taking turns
        SCRIPT_TURNS: begin
          if (int'(step & 1) == lane) e = bin_event(lane, capture, script_column[6], script_bin[6]);
        end
        // one bin of one column on each lane, every cycle, in two banks
        SCRIPT_SATURATE: begin
          e = bin_event(lane, capture, script_column[6 + lane], script_bin[6 + lane]);
        end
        SCRIPT_TRACKER: e = tracker_event(lane, capture);
        default: ;
      endcase
      return e;
    endfunction

    function automatic void script_after(longint capture);
      if (script == SCRIPT_MIX) begin
        int hits = pins.ev0_valid + pins.ev1_valid;
        script_excess = script_excess + hits - 1;
        if (script_excess < 0) script_excess = 0;
      end
      if (script == SCRIPT_TRACKER && model.epoch_end_cycle == capture && capture != last_epoch_seen) begin
        last_epoch_seen = capture;
        probe_epoch = capture;
        probe_old = model.epoch_old;
        probe_new = model.epoch_new;
      end
    endfunction

    // Tracker traffic: reference photons, background events, and after each
    // epoch end a probe event in its own column at edges n+6 to n+9 whose
    // gate membership differs between the old and the new centroid.
    function automatic lane_event_t tracker_event(int lane, longint capture);
      lane_event_t e;
      longint since = capture - probe_epoch;
      e.valid = 0;
      e.is_ref = 0;
      e.may_lose = 0;
      e.column = 0;
      e.ts = 0;
      if (lane == 0) ev0_ref_pending = 0;
      if (since >= 6 && since <= 9) begin
        if (probe_next_column < probe_columns.size() && probe_new != probe_old) begin
          e = probe_event(lane, capture, probe_columns[probe_next_column]);
          probe_next_column++;
          return e;
        end
      end
      if (since >= 1 && since <= 10) begin
        return background_event(lane, capture);
      end
      if (chance(9) || (model.track_count == (1 << TRACKER_EPOCH_LOG2) - 1 && lane == 1 && ev0_ref_pending && chance(50))) begin
        e.valid = 1;
        e.is_ref = 1;
        e.column = random_range(0, COLUMNS - 1);
        e.ts = reference_center + random_range(-6, 6);
        if (lane == 0) ev0_ref_pending = 1;
        return e;
      end
      return background_event(lane, capture);
    endfunction

    function automatic lane_event_t background_event(int lane, longint capture);
      lane_event_t e;
      e.valid = 0;
      e.is_ref = 0;
      e.may_lose = 0;
      e.column = background_columns[random_range(0, background_columns.size() - 1)];
      e.ts = stamp_for(lane, e.column, capture, random_range(edge_setting[0], edge_setting[32] - 1));
      e.valid = (e.ts >= 0);
      return e;
    endfunction

    // The gate covers bins 16 to 31. The probe's corrected time lies on one
    // side of the gate's lower edge with the old centroid and on the other
    // side with the new one.
    function automatic lane_event_t probe_event(int lane, longint capture, int column);
      lane_event_t e;
      int gate_edge = edge_setting[16];
      int shift = probe_new - probe_old;
      int distance = (shift > 0) ? shift : -shift;
      int offset = random_range(0, ((distance < 16) ? distance : 16) - 1);
      int t_old = (shift > 0) ? gate_edge + offset : gate_edge - 1 - offset;
      e.valid = 0;
      e.is_ref = 0;
      e.may_lose = 0;
      e.column = column;
      e.ts = t_old + model.skew_value(lane, column) + probe_old;
      e.valid = (e.ts >= 0 && e.ts <= 1023);
      return e;
    endfunction

    // runs

    int      window_cycles = 0;

    // length of a drain of an unmasked frame, measured in this run
    task automatic measure_drain(input string what);
      int swaps_before = drains_seen;
      request_swap(what);
      wait_drain(swaps_before, what);
      window_cycles = int'(drain_end_edge[drain_end_edge.size() - 1] - swap_edge[swap_edge.size() - 1]);
      note($sformatf("a drain of an unmasked frame lasts %0d cycles", window_cycles));
    endtask

    task automatic run_workload();
      int drains_before;
      int frames_done;
      longint binned;
      random_edges(-40 + random_range(0, 20), 8, 30);
      random_weights(255);
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, (random_range(18, 24) << 8) | random_range(8, 14));
      write_register(ADDR_CENTROID_INIT, random_range(80, 140));
      request_swap("workload settings");
      all_columns();
      load_skew(60);
      wait_drain(0, "first drain");

      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      count_offered = 1;
      repeat (3000) @(posedge pins.clk);

      // full load: both lanes saturated while the fitter drains frame 1
      drains_before = drains_seen;
      request_swap("full load");
      wait_drain(drains_before, "full load", 10000);
      repeat (200) @(posedge pins.clk);
      generator = GEN_OFF;
      count_offered = 0;
      repeat (40) @(posedge pins.clk);

      $display("FIGURE full_load_start_ns %0d", longint'(swap_time[swap_time.size() - 1]));
      $display("FIGURE full_load_end_ns %0d", longint'(drain_end_time[drain_end_time.size() - 1]));
      $display("FIGURE frame_cycles %0d", drain_end_edge[drain_end_edge.size() - 1] - swap_edge[swap_edge.size() - 1]);

      read_counters("workload");
      binned = counter_value[CNT_BINNED];
      $display("FIGURE events_per_kcycle %0d", (binned * 1000) / offered_cycles);
      if (offered_events != 2 * offered_cycles) fail("the lanes did not offer an event every cycle");

      expect_register(ADDR_FRAME_COUNT, 2, "workload");
      expect_register(ADDR_SPECTRUM_FRAME, 2, "workload");
      read_spectrum(0, COLUMNS);
      swap_and_drain("last frame");

      // On eight banks the last frame is read in the first half of each
      // bank, which still shows where every bank split the frame and keeps
      // the run short.
      if (WIDE_PART) for (int bank = 0; bank < BANKS; bank++) read_spectrum(64 * bank, 32);
      else read_spectrum(0, COLUMNS);
      expect_register(ADDR_SPECTRUM_FRAME, 3, "workload");
    endtask

    task automatic run_onebank();
      longint binned;
      longint total;
      longint cycles;
      longint bank_start;
      longint gate_sum = 0;
      int flags;
      int first_bank;
      int drains_before;
      exact_counters = 0;
      for (int i = 0; i < 33; i++) edge_setting[i] = 16 * i;
      write_register(ADDR_GATE_WINDOW, 'h1F00);
      write_register(ADDR_CENTROID_INIT, 50);
      request_swap("one-bank settings");
      all_columns();
      load_skew(40);
      wait_drain(0, "first drain");

      // Every bank in turn takes both lanes. A full queue frees one place a
      // cycle and lane 0 comes first, so only lane 1 may lose events.
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_BANK;
      lane1_may_lose = 1;
      count_offered = 1;
      first_bank = random_range(0, BANKS - 1);
      for (int k = 0; k < BANKS; k++) begin
        one_bank = (first_bank + k) % BANKS;
        bank_start = cycle;
        if (k == 2) begin
          // a swap while the queue is full, so that queued events meet it
          repeat (100) @(posedge pins.clk);
          drains_before = drains_seen;
          request_swap("swap with a full queue");
        end
        while (cycle < bank_start + 1000) @(posedge pins.clk);
      end
      generator = GEN_OFF;
      count_offered = 0;
      cycles = offered_cycles;
      repeat (80) @(posedge pins.clk);

      read_counters("one bank");
      binned = counter_value[CNT_BINNED];
      total = binned + counter_value[CNT_LOST];
      $display("FIGURE onebank_events_per_kcycle %0d", (binned * 1000) / cycles);
      if (total != offered_events) fail($sformatf("binned + lost is %0d, but %0d events were offered", total, offered_events));
      if (counter_value[CNT_LOST] == 0) fail("no event was lost with every event in one bank");
      read_register(ADDR_FLAGS, flags);
      if (flags[FLAG_EVENT_LOST] != (counter_value[CNT_LOST] > 0)) fail("FLAGS.EVENT_LOST does not follow CNT_LOST");

      // Both frames, with the gate over all 32 bins and no tail. On eight
      // banks a frame is read only in the banks that took its events, since
      // the sum of the gates would miss an event counted anywhere else.
      wait_drain(drains_before, "frame before the full-queue swap");
      for (int frame = 0; frame < 2; frame++) begin
        int read_banks = ALL_BANKS;
        if (frame == 1) swap_and_drain("frame after the full-queue swap");
        if (WIDE_PART) begin
          read_banks = 0;
          for (int k = 0; k < BANKS; k++) begin
            if ((frame == 0 && k <= 2) || (frame == 1 && k >= 2)) read_banks |= 1 << ((first_bank + k) % BANKS);
          end
          for (int bank = 0; bank < BANKS; bank++) if (read_banks[bank]) read_spectrum(64 * bank, 64);
        end else begin
          read_spectrum(0, COLUMNS);
        end
        for (int c = 0; c < COLUMNS; c++) begin
          if (!read_banks[c >> 6]) continue;
          gate_sum += spectrum_word[c][47:24];
          if (spectrum_word[c][23:0] !== spectrum_word[c][47:24]) fail($sformatf("column %0d: signal differs from gate with no tail", c));
        end
      end
      if (gate_sum != binned) fail($sformatf("the gate sums of both frames add to %0d, CNT_BINNED is %0d", gate_sum, binned));
    endtask

    task automatic run_samebin();
      int low_word;
      int high_word;
      int drains_before;
      // the second column set lies in the last bank but one
      int upper_start = COLUMNS - 128;
      random_edges(0, 10, 20);
      for (int b = 0; b < 32; b++) weight_setting[b] = (b >= 16) ? 1 + 8 * (b - 16) : 0;
      weight_setting[31] = 255;
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h0F00);
      write_register(ADDR_CENTROID_INIT, 20);
      request_swap("same-bin settings");
      columns.delete();
      for (int c = 64; c < 80; c++) columns.push_back(c);
      for (int c = upper_start; c < upper_start + 16; c++) columns.push_back(c);
      load_skew(10);
      wait_drain(0, "first drain");
      write_quiet(ADDR_CTRL, 3);

      // alternating bins of one word on lane 0, one bin every cycle on lane 1
      script_column[0] = 64;
      script_bin[0] = 2 * random_range(0, 15);
      script_column[1] = upper_start + 2;
      script_bin[1] = random_range(0, 31);
      generator = GEN_SCRIPT;
      script_start = cycle + 1;
      script = SCRIPT_WORD;
      repeat (1500) @(posedge pins.clk);

      // both lanes on one bin in one cycle, then on the two halves of one word
      script_column[2] = 68;
      script_bin[2] = random_range(0, 31);
      script_column[3] = 70;
      script_bin[3] = 2 * random_range(0, 15);
      script_start = cycle + 1;
      script = SCRIPT_PAIR;
      repeat (1500) @(posedge pins.clk);

      script_column[4] = 72;
      script_bin[4] = 2 * random_range(0, 15);
      script_column[5] = 74;
      script_bin[5] = 2 * random_range(0, 15);
      script = SCRIPT_MIX;
      repeat (2000) @(posedge pins.clk);

      script_column[0] = 66;
      script_bin[0] = random_range(0, 31);
      script_column[1] = 67;
      script_bin[1] = random_range(0, 31);
      script_column[2] = upper_start + 4;
      script_bin[2] = random_range(0, 31);
      script_column[3] = upper_start + 4;
      script_bin[3] = (script_bin[2] + 2) % 32;
      script_start = cycle + 1;
      script = SCRIPT_TWO_WORDS;
      repeat (1000) @(posedge pins.clk);

      // saturation: more than 65,535 hits on a low half in the gate and on the
      // top tail bin, a high half
      script_column[6] = 76;
      script_bin[6] = 2 * random_range(0, 7);
      script_column[7] = upper_start + 12;
      script_bin[7] = 31;
      script = SCRIPT_SATURATE;
      repeat (25000) @(posedge pins.clk);
      read_register(ADDR_COUNTERS, low_word, 0);
      repeat (41000) @(posedge pins.clk);

      // a counter's high word is the copy made when its low word was read
      read_register(ADDR_COUNTERS + 1, high_word, 0);
      script = 0;
      generator = GEN_OFF;
      repeat (40) @(posedge pins.clk);
      read_counters("same bin");
      if (counter_value[CNT_BINNED] < 65536) fail("CNT_BINNED did not pass 65,535, so the holding test says nothing");
      if (high_word != 0) fail($sformatf("CNT_BINNED high word read %04h, not the copy taken with its low word", high_word));

      // one bin on consecutive edges, the lanes taking turns, across a swap
      script_column[6] = 78;
      script_bin[6] = random_range(0, 31);
      generator = GEN_SCRIPT;
      script_start = cycle + 1;
      script = SCRIPT_TURNS;
      repeat (300) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("same bin across a swap");
      repeat (300) @(posedge pins.clk);
      generator = GEN_OFF;
      wait_drain(drains_before, "same bin across a swap");
      read_spectrum_set();
      if (spectrum_word[76][47:24] != 65535) fail($sformatf("a saturated gate bin gives gate %0d", spectrum_word[76][47:24]));

      // the fitter cleared the buffer behind it, so a later frame starts from zero
      swap_and_drain("frame after the swap");
      read_spectrum_set();
      script_column[0] = 76;
      script_bin[0] = 2 * random_range(0, 15);
      script_column[1] = upper_start + 12;
      generator = GEN_SCRIPT;
      script_start = cycle + 1;
      script = SCRIPT_WORD;
      repeat (400) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      swap_and_drain("reused buffer");
      read_spectrum_set();
      read_counters("same bin, end");
    endtask

    task automatic run_resets();
      int words[$];
      int value;
      int swaps_before;
      logic [63:0] out;
      int kept_skew[BANKS];
      int kept_column[BANKS];

      // events across READY are counted or not
      exact_counters = 0;
      columns_per_bank(16);
      load_skew(30);
      for (int i = 0; i < BANKS; i++) begin
        kept_column[i] = columns[16 * i + random_range(0, 15)];
        read_register(ADDR_SKEW0 + kept_column[i], kept_skew[i]);
      end
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      repeat (500) @(posedge pins.clk);

      // spi_cs_n rises half a period after every frame's last edge; a swap
      // command, then at once a write and a read of it, and a partial word
      swaps_before = swaps_seen;
      write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      write_register(ADDR_WEIGHT + 3, 'h55);
      read_register(ADDR_WEIGHT + 3, value);
      begin
        int partial[$];
        partial.push_back('h66);
        spi_write(ADDR_WEIGHT + 4, partial, 9);
      end
      spi_read(ADDR_WEIGHT + 3, 3, words);
      wait_swap(swaps_before, "swap with an early spi_cs_n");
      wait_drain(0, "swap with an early spi_cs_n");
      repeat (500) @(posedge pins.clk);
      expect_register(ADDR_FRAME_COUNT, 1, "one swap command, taken once");
      read_counters("before the soft reset");

      // soft reset in mid-traffic while a drain runs; the next frames at once
      swaps_before = swaps_seen;
      write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      wait_swap(swaps_before, "swap before the soft reset");
      repeat (random_range(200, 600)) @(posedge pins.clk);
      soft_reset();
      write_quiet(ADDR_CTRL, 3);
      write_register(ADDR_CENTROID_INIT, 'h123);
      spi_read(ADDR_ID, 16, words);
      read_spectrum(columns[0], 4);
      wait_until_ready("soft reset");
      repeat (300) @(posedge pins.clk);
      read_counters("after the soft reset");
      if (counter_value[CNT_BINNED] == 0) fail("no event was counted after the soft reset");

      // rst_n while a write is on the wire: the write is discarded
      fork
        begin
          int data[$];
          data.push_back('h2AA);
          spi_write(ADDR_CENTROID_INIT, data);
        end
        begin
          #(spi_period_ns * 30);
          pulse_rst_n(random_range(60, 90));
        end
      join
      write_quiet(ADDR_CTRL, 3);
      expect_register(ADDR_CENTROID_INIT, 0, "write cut by rst_n");
      wait_until_ready("rst_n");
      repeat (300) @(posedge pins.clk);
      read_counters("after rst_n");

      // On eight banks the first frame after rst_n is read back. rst_n fell
      // while buffer 0 collected, so a count that the clear missed shows.
      if (WIDE_PART) begin
        swap_and_drain("frame after rst_n");
        read_spectrum_set();
      end

      // the TAP is not reset by rst_n: an IDCODE shift spans a pulse
      fork
        check_idcode("IDCODE across rst_n");
        begin
          #(tck_period_ns * 10);
          pulse_rst_n(random_range(3, 10));
        end
      join
      for (int i = 0; i < BANKS; i++) expect_register(ADDR_SKEW0 + kept_column[i], kept_skew[i], "skew kept by resets");
      write_quiet(ADDR_CTRL, 3);
      wait_until_ready("second rst_n");
      repeat (300) @(posedge pins.clk);

      // trst_n in the middle of a shift, then an IDCODE read at once
      begin
        logic [63:0] partial_out;
        tap_ir(OP_BYPASS, out[3:0]);
        tap_dr(64'hFFFF, 16, partial_out, 7);
        #(random_real(tck_period_ns));
        pins.trst_n = 1'b0;
        tap_state = TAP_RESET;
        #(tck_period_ns * 2);
        pins.trst_n = 1'b1;
        check_idcode("first shift after trst_n");
      end
      read_counters("after trst_n");

      // Test-Logic-Reset by tms right after a BIST request keeps the request.
      // On eight banks the run meets the clear of a bank unmasked just before.
      write_quiet(ADDR_CTRL, 0);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      tap_ir(OP_MBIST, out[3:0]);
      if (WIDE_PART) begin
        realtime update_at;
        unmask_before_bist(update_at);
        bist_request_at(update_at);
      end else begin
        tap_dr(64'h1, MBIST_WIDTH, out, 0, 1);
      end
      tap_logic_reset();
      swaps_before = swaps_seen;
      if (WIDE_PART) write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      check_bist_runs_once("BIST request kept through Test-Logic-Reset", 1);
      if (WIDE_PART) check_clear_after_bist(swaps_before);

      // trst_n right after a BIST request: it runs once or not at all
      soft_reset();
      wait_until_ready("soft reset after BIST");
      tap_ir(OP_MBIST, out[3:0]);
      tap_dr(64'h1, MBIST_WIDTH, out, 0, 1);
      #1;
      pins.trst_n = 1'b0;
      tap_state = TAP_RESET;
      #(tck_period_ns);
      pins.trst_n = 1'b1;
      check_bist_runs_once("BIST request cut by trst_n", 0);
      check_idcode("IDCODE after trst_n");

      // BIST followed by a reset, new skew tables and traffic
      soft_reset();
      wait_until_ready("reset after BIST");
      load_skew(30);
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      repeat (1500) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      swap_and_drain("traffic after BIST");
      read_spectrum_set();
      read_counters("after BIST and reset");
    endtask

    // Polls BIST_RESULT. With `must_run` clear, a request that never starts passes.
    task automatic check_bist_runs_once(input string what, input bit must_run);
      int value;
      int busy_spells = 0;
      bit was_busy = 0;
      bit done = 0;
      int polls = 0;
      while (!done && polls < 200) begin
        read_register(ADDR_BIST_RESULT, value, 0);
        polls++;
        if (value[15] && !was_busy) busy_spells++;
        was_busy = value[15];
        if (value[14] && !value[15]) done = 1;
        if (!must_run && polls >= 10 && busy_spells == 0 && !value[14]) begin
          note($sformatf("%s: the request was discarded", what));
          return;
        end
        repeat (400) @(posedge pins.clk);
      end
      if (!done) begin
        fail($sformatf("%s: BIST did not finish, BIST_RESULT %04h", what, value));
        return;
      end
      model.bist_result = value;
      model.bist_ran();
      if (value != 'h6000) fail($sformatf("%s: BIST_RESULT %04h, expected 6000 (done, pass)", what, value));
      if (WIDE_PART) check_result_high(what);
      repeat (30) begin
        read_register(ADDR_BIST_RESULT, value, 0);
        if (value[15]) busy_spells++;
      end
      if (busy_spells > 1) fail($sformatf("%s: BIST ran %0d times", what, busy_spells));
      note($sformatf("%s: BIST ran once", what));
    endtask

    // A swap unmasks bank 5 alone after a frame with every bank masked,
    // whose drain ends well inside the bank's 1,024-cycle clear, and the BIST
    // request is timed for word 64, 320, 576 or 832 of that clear, the first
    // that a TAP shift can still reach. The clear either runs on through the
    // BIST or waits for it, so the swap that it holds comes 1,024 cycles after
    // the unmask or that plus the BIST's 10,251. A clear that skips words
    // while it is held ends sooner.
    localparam int UNMASKED_BANK = 5;
    localparam int CLEAR_TOLERANCE = 32;
    longint  unmask_edge = 0;

    task automatic unmask_before_bist(output realtime update_at);
      int drains_before;
      longint lead = longint'((MBIST_WIDTH + 8) * tck_period_ns / period_ns);
      longint word = 64;
      write_register(ADDR_BANK_MASK, ALL_BANKS);
      swap_and_drain("every bank masked");
      write_register(ADDR_BANK_MASK, ALL_BANKS & ~(1 << UNMASKED_BANK));
      drains_before = drains_seen;
      request_swap($sformatf("bank %0d unmasked", UNMASKED_BANK));
      unmask_edge = swap_edge[swap_edge.size() - 1];
      wait_drain(drains_before, "frame with every bank masked");
      while (unmask_edge + word < cycle + lead) word += 256;
      if (word > CLEAR_CYCLES - 128) begin
        fail($sformatf("the drain of a frame with every bank masked ended %0d cycles after its swap", cycle - unmask_edge));
      end
      update_at = posedge_time + (unmask_edge + word - cycle) * period_ns;
    endtask

    task automatic check_clear_after_bist(input int swaps_before);
      longint delay;
      wait_swap(swaps_before, "swap held by a clear and a BIST", 2 * CLEAR_CYCLES);
      if (swaps_seen <= swaps_before) return;
      delay = swap_edge[swaps_before] - unmask_edge;
      note($sformatf("a swap held by the clear of bank %0d and a BIST came %0d cycles after the unmask", UNMASKED_BANK,
                     delay));
      if ((delay < CLEAR_CYCLES - CLEAR_TOLERANCE || delay > CLEAR_CYCLES + CLEAR_TOLERANCE)
          && (delay < CLEAR_CYCLES + BIST_BUSY_CYCLES - CLEAR_TOLERANCE
              || delay > CLEAR_CYCLES + BIST_BUSY_CYCLES + CLEAR_TOLERANCE)) begin
        fail($sformatf("a swap held by the clear of bank %0d and a BIST came %0d cycles after the unmask, expected %0d or %0d",
                       UNMASKED_BANK, delay, CLEAR_CYCLES, CLEAR_CYCLES + BIST_BUSY_CYCLES));
      end
    endtask

    // Both skew tables of the 512-column part in one burst from SKEW0[0] to
    // SKEW1[511], every entry a word of its own, so that an entry that two
    // addresses reach shows. The burst crosses 0x1100, where SKEW1 starts on
    // the 256-column parts, and the read runs on past the tables' end.
    task automatic check_table_map();
      int written[$];
      int words[$];
      int value;
      int first = random_range(0, 'hFFFF);
      for (int i = 0; i < 2 * COLUMNS; i++) written.push_back((first + 37 * i) & 'hFFFF);
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      spi_write(ADDR_SKEW0, written);
      spi_read(ADDR_SKEW0, 2 * COLUMNS + 2, words);
      foreach (written[i]) begin
        if (words[i] != written[i]) begin
          fail($sformatf("skew table word %04h reads %04h, written as %04h", ADDR_SKEW0 + i, words[i], written[i]));
          break;
        end
      end
      read_register(ADDR_FLAGS, value);
      if (value[FLAG_ADDRESS] !== 1'b1) fail($sformatf("a read past SKEW1[%0d] did not set FLAGS.ADDRESS", COLUMNS - 1));
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
    endtask

    task automatic run_host();
      int words[$];
      int value;
      int swaps_before;
      int drains_before;
      int held_count;

      // reset values of the whole register map, unmapped words included
      spi_read(ADDR_ID, 'h80, words);
      read_register(ADDR_FLAGS, value);
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      read_register(ADDR_FLAGS, value);

      // a word fetched ahead but not shifted out has no effect
      spi_read(ADDR_COUNTERS + 8, 2, words);
      spi_read(ADDR_EDGE + 32, 1, words);
      expect_register(ADDR_FLAGS, 0, "a fetched but unread unmapped word");

      // every writable field, and writes that must not land
      begin
        int all_ones[$];
        all_ones.push_back('hFFFF);
        all_ones.push_back('hFFFF);
        spi_write(ADDR_ID, all_ones);
        all_ones.delete();
        for (int i = 3; i < 16; i++) all_ones.push_back('hFFFF);
        spi_write(ADDR_STATUS, all_ones);
        spi_read(ADDR_ID, 16, words);
        write_register(ADDR_CTRL, 0);
        write_register(ADDR_FRAME_LEN_LO, 0);
        write_register(ADDR_FRAME_LEN_HI, 0);
        write_register(ADDR_BANK_MASK, 0);
        write_register(ADDR_GATE_WINDOW, 'h0F08);
        write_register(ADDR_TRK_CTRL, 'h0240);
        write_register(ADDR_COUNTERS + 4, 'h1234);
        write_register(ADDR_CENTROID_INIT, 'h155);
        spi_read(ADDR_ID, 'h20, words);
      end
      begin
        int edge_words[$];
        edge_words.push_back('hFFFF);
        edge_words.push_back('h1000);
        edge_words.push_back('h0FFF);
        edge_words.push_back('hE123);
        edge_words.push_back('h8001);
        spi_write(ADDR_EDGE + 3, edge_words);
        spi_read(ADDR_EDGE, 33, words);
        edge_words.delete();
        for (int i = 0; i < 33; i++) edge_words.push_back(16 * i);
        spi_write(ADDR_EDGE, edge_words);
        edge_words.delete();
        for (int i = 0; i < 32; i++) edge_words.push_back('hFF00 | i);
        spi_write(ADDR_WEIGHT, edge_words);
        spi_read(ADDR_WEIGHT, 32, words);
      end
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);

      // an unknown command byte is ignored and flagged
      spi_begin();
      spi_shift('h05, 8, 1);
      spi_shift('h0001, 16, 1);
      spi_shift('h0003, 16, 1);
      spi_end();
      model.bad_command();
      read_register(ADDR_CTRL, value);
      read_register(ADDR_FLAGS, value);
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);

      // a skew table is reachable only while its lane is disabled
      columns.delete();
      for (int c = 10; c < 14; c++) columns.push_back(c);
      load_skew(2000);
      spi_read(ADDR_SKEW0 + 10, 4, words);
      spi_read(ADDR_SKEW1 + 10, 4, words);
      write_register(ADDR_CTRL, 1);
      write_register(ADDR_SKEW0 + 11, 'hABCD);
      read_register(ADDR_FLAGS, value);
      if (!value[FLAG_TABLE_REFUSED]) fail("a write to an enabled lane's skew table was not flagged");
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      spi_read(ADDR_SKEW0 + 12, 1, words);
      read_register(ADDR_FLAGS, value);
      if (!value[FLAG_TABLE_REFUSED]) fail("a read of an enabled lane's skew table was not flagged");
      write_register(ADDR_SKEW1 + 11, 'h0BCD);
      spi_read(ADDR_SKEW1 + 10, 4, words);
      write_register(ADDR_CTRL, 0);
      spi_read(ADDR_SKEW0 + 10, 4, words);
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      write_register(ADDR_CTRL, 2);
      spi_read(ADDR_SKEW1 + 11, 1, words);
      spi_read(ADDR_SKEW0 + 11, 1, words);
      write_register(ADDR_CTRL, 0);
      read_register(ADDR_FLAGS, value);
      if (WIDE_PART) check_table_map();

      // counters clear, with the lanes quiet around the clear
      columns_per_bank(4);
      load_skew(20);
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      gated_percent = 20;
      repeat (600) @(posedge pins.clk);
      pause = 1;
      repeat (20) @(posedge pins.clk);
      read_counters("before the clear");
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_COUNTERS);
      repeat (20) @(posedge pins.clk);
      read_counters("after the clear");
      pause = 0;
      repeat (600) @(posedge pins.clk);

      // single events far apart, half of them outside the window, so that
      // each one is counted from an idle pipeline
      rate_percent = 2;
      gated_percent = 50;
      repeat (3000) @(posedge pins.clk);
      rate_percent = 100;
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("after more traffic");

      // the frame timer, restarting at each swap
      write_register(ADDR_FRAME_LEN_LO, 4400);
      swaps_before = swaps_seen;
      drains_before = drains_seen;
      wait_swap(swaps_before, "frame timer", 20000);
      wait_swap(swaps_before + 1, "frame timer", 20000);
      wait_swap(swaps_before + 2, "frame timer", 20000);
      write_register(ADDR_FRAME_LEN_LO, 0);
      for (int k = swap_edge.size() - 2; k < swap_edge.size(); k++) begin
        longint gap = swap_edge[k] - swap_edge[k - 1];
        if (gap < 4400 - timer_tolerance || gap > 4400 + timer_tolerance) begin
          fail($sformatf("timer swaps %0d cycles apart, FRAME_LEN is 4400", gap));
        end
      end
      wait_drain(drains_before + 2, "last timer frame");
      repeat (5000) @(posedge pins.clk);
      if (swaps_seen != swaps_before + 3) fail($sformatf("%0d timer swaps after FRAME_LEN returned to 0", swaps_seen - swaps_before - 3));
      spi_read(ADDR_ID, 16, words);

      // A swap requested while a drain runs is held, and the collecting frame
      // goes on taking events until it is taken. Two held requests merge.
      generator = GEN_UNIFORM;
      gated_percent = 0;
      swaps_before = swaps_seen;
      request_swap("swap before a held request");
      write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      write_register(ADDR_COMMAND, 1 << CMD_SWAP);
      repeat (20) @(posedge pins.clk);
      if (!seen_pending) fail("status[2] did not show the held swap");
      read_register(ADDR_STATUS, value, 0);
      if (value[2:1] != 2'b11) fail($sformatf("STATUS %04h during a held swap", value));
      pause = 1;
      held_count = swaps_seen;
      wait_swap(held_count, "held swap", 10000);
      wait_drain(drains_seen, "held swap");
      generator = GEN_OFF;
      pause = 0;
      read_spectrum_set();
      repeat (5000) @(posedge pins.clk);
      if (swaps_seen != swaps_before + 2) fail($sformatf("%0d swaps from three requests, expected 2", swaps_seen - swaps_before));
      read_counters("after the held swap");
      spi_read(ADDR_ID, 16, words);
    endtask

    task automatic run_frames();
      int swaps_before;
      longint drain_length;
      int reads_in_drain = 0;
      int drains_before;
      longint start_edge;
      random_edges(-20, 10, 20);
      random_weights(200);
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h1408);
      write_register(ADDR_CENTROID_INIT, 60);
      request_swap("frame 1 settings");
      columns_per_bank(WIDE_PART ? 8 : 16);
      load_skew(40);
      wait_drain(0, "first drain");

      // frame 1, and frame 2's settings written while it collects
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      gated_percent = 10;
      repeat (1500) @(posedge pins.clk);
      for (int i = 1; i < 32; i++) edge_setting[i] = edge_setting[0] + i * (edge_setting[32] - edge_setting[0]) / 32;
      random_weights(255);
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h1C05);
      repeat (500) @(posedge pins.clk);
      pause = 1;
      repeat (16) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("frame 2");
      repeat (4) @(posedge pins.clk);
      pause = 0;
      wait_drain(drains_before, "frame 1 drain");
      read_spectrum_set();

      // frame 2, then spectrum reads while the fitter writes it
      random_weights(255);
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h1F00);
      repeat (1500) @(posedge pins.clk);
      pause = 1;
      repeat (16) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("frame 3");
      start_edge = swap_edge[swap_edge.size() - 1];
      repeat (4) @(posedge pins.clk);
      pause = 0;
      // aim the reads near the column that the fitter writes, from the last drain's length
      drain_length = drain_end_edge[drain_end_edge.size() - 1] - swap_edge[swap_edge.size() - 2];
      while (drains_seen == drains_before) begin
        int near = int'((cycle - start_edge) * COLUMNS / drain_length);
        int pick = columns[random_range(0, columns.size() - 1)];
        foreach (columns[i]) begin
          if (columns[i] >= near && columns[i] <= near + 8) pick = columns[i];
        end
        read_spectrum(pick, 1);
        reads_in_drain++;
      end
      note($sformatf("%0d spectrum reads while the fitter wrote", reads_in_drain));
      if (reads_in_drain < 2) fail("too few spectrum reads fell inside the drain");
      read_spectrum_set();
      expect_register(ADDR_SPECTRUM_FRAME, 3, "frames");
      repeat (600) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("frames");
      swap_and_drain("frame 3 drain");
      read_spectrum_set();
      expect_register(ADDR_FRAME_COUNT, 4, "frames");
      expect_register(ADDR_BANK_MASK_NOW, 0, "frames");
    endtask

    task automatic run_tracker();
      int value;
      int init = 300;
      // On eight banks only the probe columns are read back, to keep the
      // run's SPI time near the 256-column parts'.
      int read_count = WIDE_PART ? 16 : 32;
      for (int i = 0; i < 33; i++) edge_setting[i] = 200 + i;
      write_edges();
      write_register(ADDR_GATE_WINDOW, 'h1F10);
      write_register(ADDR_CENTROID_INIT, init);
      request_swap("tracker settings");
      probe_columns.delete();
      background_columns.delete();
      columns.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int c = 0; c < 16; c++) probe_columns.push_back(bank * 64 + c);
        for (int c = 16; c < 32; c++) background_columns.push_back(bank * 64 + c);
        for (int c = 0; c < 32; c++) columns.push_back(bank * 64 + c);
      end
      load_skew(8);
      wait_drain(0, "first drain");

      // tracking on: epochs of four reference photons, filter shift 1
      write_register(ADDR_TRK_CTRL, (1 << 8) | (TRACKER_EPOCH_LOG2 << 4) | 1);
      expect_register(ADDR_CENTROID, init, "centroid when tracking starts");
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_SCRIPT;
      script = SCRIPT_TRACKER;
      reference_center = 300;
      for (int part = 0; part < 8; part++) begin
        reference_center = 280 + random_range(0, 50);
        repeat (200) @(posedge pins.clk);
      end
      pause = 1;
      repeat (16) @(posedge pins.clk);
      probe_next_column = 0;
      request_swap("tracker frame 2");
      repeat (4) @(posedge pins.clk);
      pause = 0;
      for (int part = 0; part < 8; part++) begin
        reference_center = 280 + random_range(0, 50);
        repeat (200) @(posedge pins.clk);
      end
      generator = GEN_OFF;
      script = 0;
      repeat (20) @(posedge pins.clk);
      read_counters("tracker");
      read_register(ADDR_CENTROID, value);
      note($sformatf("%0d epochs, centroid %0d", model.epochs, value));
      if (model.epochs < 20) fail($sformatf("only %0d epochs ended", model.epochs));
      for (int bank = 0; bank < BANKS; bank++) read_spectrum(bank * 64, read_count);
      swap_and_drain("tracker frame 2 drain");
      for (int bank = 0; bank < BANKS; bank++) read_spectrum(bank * 64, read_count);

      // tracking off gives CENTROID_INIT; on again starts from it
      write_register(ADDR_TRK_CTRL, (1 << 8) | (TRACKER_EPOCH_LOG2 << 4));
      read_register(ADDR_CENTROID, value);
      write_register(ADDR_CENTROID_INIT, 301);
      write_register(ADDR_TRK_CTRL, (1 << 8) | (TRACKER_EPOCH_LOG2 << 4) | 1);
      read_register(ADDR_CENTROID, value);
      reference_epoch(298, 299, "from tracking on");

      // a soft reset while epochs are under way leaves nothing of them
      generator = GEN_SCRIPT;
      script = SCRIPT_TRACKER;
      repeat (random_range(100, 300)) @(posedge pins.clk);
      soft_reset();
      repeat (40) @(posedge pins.clk);
      generator = GEN_OFF;
      script = 0;
      wait_until_ready("soft reset while tracking");
      write_register(ADDR_CENTROID_INIT, 301);
      write_register(ADDR_TRK_CTRL, (1 << 8) | (TRACKER_EPOCH_LOG2 << 4) | 1);
      write_quiet(ADDR_CTRL, 1);
      reference_epoch(298, 299, "after a soft reset");
      read_counters("tracker end");

      // rst_n pulses that fall between the end of an epoch and its new centroid
      for (int delay = 0; delay <= 9; delay++) reset_after_epoch(delay);
    endtask

    // one reference photon on lane 0, told to the model by hand
    task automatic drive_reference(input int ts, output longint capture);
      @(posedge pins.clk);
      #(drive_delay_ns + 0.5);
      pins_to_model = 0;
      pins.ev0_valid = 1'b1;
      pins.ev0_ref = 1'b1;
      pins.ev0_ts = 10'(ts);
      capture = cycle + 1;
      model.pin_event(capture, 0, 1, 1, 0, ts);
      @(posedge pins.clk);
      #(drive_delay_ns + 0.5);
      pins.ev0_valid = 1'b0;
      pins.ev0_ref = 1'b0;
      pins_to_model = 1;
    endtask

    // One epoch of four reference photons on lane 0, all at `ts`. With a
    // mean 3 below the centroid and shift 1 the step rounds to minus infinity.
    task automatic reference_epoch(input int ts, input int expected, input string what);
      int value;
      longint capture;
      generator = GEN_OFF;
      for (int i = 0; i < (1 << TRACKER_EPOCH_LOG2); i++) drive_reference(ts, capture);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_CENTROID, value);
      if (value != expected) fail($sformatf("%s: centroid %0d after an epoch of mean %0d, expected %0d", what, value, ts, expected));
    endtask

    // An rst_n pulse shorter than a cycle, `delay` edges after the last
    // reference photon of an epoch, while that epoch's mean is still on its
    // way to the centroid. Nothing of the epoch may survive: CENTROID reads
    // its reset value once READY shows and stays there.
    task automatic reset_after_epoch(input int delay);
      longint last_capture;
      int value;
      write_register(ADDR_CENTROID_INIT, 301);
      write_register(ADDR_TRK_CTRL, (1 << 8) | (TRACKER_EPOCH_LOG2 << 4) | 1);
      write_quiet(ADDR_CTRL, 1);
      generator = GEN_OFF;
      for (int i = 0; i < (1 << TRACKER_EPOCH_LOG2); i++) drive_reference(200, last_capture);
      while (cycle < last_capture + delay) @(posedge pins.clk);
      #(period_ns * 0.2);
      monitor_on = 0;
      phase_known = 0;
      pins.rst_n = 1'b0;
      model.reset(cycle, 0);
      #(period_ns * 0.5);
      pins.rst_n = 1'b1;
      reset_cycle = cycle;
      repeat (3) @(posedge pins.clk);
      seen_ready = 0;
      seen_drain = 0;
      seen_pending = 0;
      monitor_on = 1;
      expect_register(ADDR_CENTROID, 0, $sformatf("rst_n %0d edges after an epoch", delay));
      wait_until_ready($sformatf("rst_n %0d edges after an epoch", delay));
      read_register(ADDR_CENTROID, value);
      read_register(ADDR_TRK_CTRL, value);
    endtask

    task automatic run_masks();
      int swaps_before;
      int drains_before;
      longint s;
      // on eight banks, banks 6 and 7 go with bank 2 and banks 4 and 5 with bank 1
      int first_mask = WIDE_PART ? 'hC4 : 'h4;
      int second_mask = WIDE_PART ? 'h32 : 'h2;
      random_edges(-10, 10, 18);
      random_weights(255);
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h1306);
      write_register(ADDR_CENTROID_INIT, 40);
      write_register(ADDR_BANK_MASK, first_mask);
      request_swap("bank 2 masked");
      columns_per_bank(WIDE_PART ? 8 : 16);
      load_skew(30);
      wait_drain(0, "first drain");
      expect_register(ADDR_BANK_MASK_NOW, first_mask, "masks");

      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      gated_percent = 10;
      repeat (1000) @(posedge pins.clk);
      write_register(ADDR_BANK_MASK, second_mask);
      expect_register(ADDR_BANK_MASK, second_mask, "mask shadow");
      expect_register(ADDR_BANK_MASK_NOW, first_mask, "mask of the frame");
      repeat (1000) @(posedge pins.clk);

      // unmask bank 2 and mask bank 1 at one swap
      pause = 1;
      repeat (16) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("bank 2 unmasked, bank 1 masked");
      s = swap_edge[swap_edge.size() - 1];
      avoid_banks = first_mask;
      avoid_from = s - 8 + CLEAR_CYCLES - model.clear_early;
      avoid_to = s + CLEAR_CYCLES + model.clear_late;
      repeat (4) @(posedge pins.clk);
      pause = 0;
      wait_drain(drains_before, "frame 1 drain");
      read_spectrum_set();
      repeat (1800) @(posedge pins.clk);

      write_register(ADDR_BANK_MASK, 'h0);
      pause = 1;
      repeat (16) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("every bank unmasked");
      s = swap_edge[swap_edge.size() - 1];
      avoid_banks = second_mask;
      avoid_from = s - 8 + CLEAR_CYCLES - model.clear_early;
      avoid_to = s + CLEAR_CYCLES + model.clear_late;
      repeat (4) @(posedge pins.clk);
      pause = 0;
      wait_drain(drains_before, "frame 2 drain");
      read_spectrum_set();
      repeat (1800) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("masks");
      swap_and_drain("frame 3 drain");
      read_spectrum_set();
      expect_register(ADDR_BANK_MASK_NOW, 0, "masks");
    endtask

    task automatic run_tap();
      logic [63:0] out;
      logic [3:0] captured;
      lane_event_t pin0;
      lane_event_t pin1;
      lane_event_t core0;
      lane_event_t core1;
      logic [BOUNDARY_CELLS-1:0] vector;
      longint binned;
      longint gate_total;
      int value;
      lane_event_t extest[4][2];
      longint update_edge_of[4];
      int extest_time;
      logic [23:0] expected_word;

      // events at the edges of the EXTEST window are counted or not
      exact_counters = 0;

      // IDCODE straight after reset, instruction capture, BYPASS
      check_idcode("after trst_n");
      if (WIDE_PART) begin
        expect_register(ADDR_ID, 'h5E01, "ID of the 512-column part");
        if (IDCODE !== 32'h15D4_8001) fail($sformatf("the testbench expects IDCODE %08h on the 512-column part", IDCODE));
      end
      tap_ir(OP_BYPASS, captured);
      if (captured !== 4'b0101) fail($sformatf("instruction register captured %b", captured));
      tap_dr(64'h00000000_000000B5, 9, out);
      if (out[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS shifted %09b", out[8:0]));
      tap_ir(4'b0110, captured);
      tap_dr(64'h5, 4, out);
      if (out[3:0] !== 4'b1010) fail($sformatf("an unused opcode does not select BYPASS (%b)", out[3:0]));
      tap_ir(OP_IDCODE, captured);
      tap_dr(64'h000000A5_00000000, 40, out);
      if (out[31:0] !== IDCODE || out[39:32] !== 8'h00) fail($sformatf("IDCODE register shifted %010h", out[39:0]));
      tap_pauses();

      // SAMPLE captures the pins; PRELOAD leaves both lanes idle in the update stage
      pin0.valid = 1;
      pin0.is_ref = 1;
      pin0.column = random_range(0, COLUMNS - 1);
      pin0.ts = random_range(0, 1023);
      pin1.valid = 0;
      pin1.is_ref = 1;
      pin1.column = random_range(0, COLUMNS - 1);
      pin1.ts = random_range(0, 1023);
      generator = GEN_HOLD;
      @(posedge pins.clk);
      #(drive_delay_ns + 0.5);
      pins_to_model = 0;
      pins.ev0_valid = pin0.valid;
      pins.ev0_ref = pin0.is_ref;
      pins.ev0_col = pin0.column[COLUMN_BITS-1:0];
      pins.ev0_ts = pin0.ts[9:0];
      pins.ev1_valid = pin1.valid;
      pins.ev1_ref = pin1.is_ref;
      pins.ev1_col = pin1.column[COLUMN_BITS-1:0];
      pins.ev1_ts = pin1.ts[9:0];
      tap_ir(OP_SAMPLE, captured);
      core0.valid = 0;
      core0.is_ref = 0;
      core0.column = 0;
      core0.ts = 0;
      core1 = core0;
      tap_dr(64'(boundary_vector(core0, 0, core1)), BOUNDARY_CELLS, out);
      // the clk cell is compared only when clk was not switching at the capture
      vector = boundary_vector(pin0, capture_clk, pin1);
      if (!capture_clk_clear) vector[LANE_CELLS] = out[LANE_CELLS];
      if (out[BOUNDARY_CELLS-1:0] !== vector) begin
        fail($sformatf("SAMPLE captured %011h, pins are %011h", out[BOUNDARY_CELLS-1:0], vector));
      end
      boundary_shift_through();
      tap_dr(64'(boundary_vector(core0, 0, core1)), BOUNDARY_CELLS, out);
      generator = GEN_OFF;
      pins_to_model = 1;

      // EXTEST: the core takes events from the update stage and not from the
      // pins. Bins one unit wide and a gate of one bin make every column and
      // timestamp bit of the update stage show in the counts. The second
      // window holds the complement of the first on those bits and the third
      // sets ref, so that every data cell must update to both values.
      extest_time = random_range(100, 900);
      for (int i = 0; i < 33; i++) edge_setting[i] = extest_time - 16 + i;
      write_edges();
      write_register(ADDR_GATE_WINDOW, 'h1010);
      swap_and_drain("EXTEST settings");
      columns.delete();
      for (int lane = 0; lane < 2; lane++) begin
        extest[0][lane].valid = 1;
        extest[0][lane].is_ref = 0;
        extest[0][lane].column = COLUMNS / 2 * lane + random_range(0, 63);
        extest[0][lane].ts = random_range(0, 1023);
        extest[1][lane] = extest[0][lane];
        extest[1][lane].column = COLUMNS - 1 - extest[0][lane].column;
        extest[1][lane].ts = 1023 - extest[0][lane].ts;
        extest[2][lane] = extest[0][lane];
        extest[2][lane].is_ref = 1;
        extest[3][lane] = extest[0][lane];
        extest[3][lane].valid = 0;
        columns.push_back(extest[0][lane].column);
        columns.push_back(extest[1][lane].column);
      end

      // each lane's skew brings its own timestamps to the gate bin
      for (int lane = 0; lane < 2; lane++) begin
        foreach (columns[i]) begin
          int skew = 0;
          for (int w = 0; w < 2; w++) begin
            if (extest[w][lane].column == columns[i]) skew = extest[w][lane].ts - extest_time - model.centroid_at(cycle);
          end
          write_register(table_address(lane, columns[i]), skew & 'hFFF);
        end
      end
      tap_ir(OP_EXTEST, captured);
      pins_to_model = 0;
      generator = GEN_NOISE;
      write_register(ADDR_CTRL, 3);
      for (int w = 0; w < 4; w++) begin
        tap_dr(64'(boundary_vector(extest[w][0], 0, extest[w][1])), BOUNDARY_CELLS, out);
        update_edge_of[w] = update_dr_cycle;
        if (w < 3) tap_idle(40);
      end
      for (int w = 0; w < 3; w++) begin
        for (longint c = update_edge_of[w]; c <= update_edge_of[w + 1] + 2; c++) begin
          bit unsure = (c <= update_edge_of[w] + 2) || (c >= update_edge_of[w + 1] - 1);
          for (int lane = 0; lane < 2; lane++) begin
            model.pin_event(c, lane, 1, extest[w][lane].is_ref, extest[w][lane].column, extest[w][lane].ts, unsure);
          end
        end
      end
      repeat (200) @(posedge pins.clk);
      read_counters("EXTEST");
      binned = counter_value[CNT_BINNED];
      write_register(ADDR_CTRL, 0);
      generator = GEN_OFF;
      repeat (10) @(posedge pins.clk);
      pins_to_model = 1;
      swap_and_drain("EXTEST frame");

      // every window's events in their own gate bin, and nothing else binned
      gate_total = 0;
      for (int w = 0; w < 2; w++) begin
        for (int lane = 0; lane < 2; lane++) begin
          int column = extest[w][lane].column;
          read_spectrum(column, 1);
          gate_total += spectrum_word[column][47:24];
          if (spectrum_word[column][47:24] < update_edge_of[w + 1] - update_edge_of[w] - 4) begin
            fail($sformatf("EXTEST window %0d, lane %0d: gate %0d in column %0d over %0d edges", w, lane,
                           spectrum_word[column][47:24], column, update_edge_of[w + 1] - update_edge_of[w]));
          end
        end
      end
      if (gate_total != binned) fail($sformatf("EXTEST gates add to %0d, CNT_BINNED is %0d", gate_total, binned));
      tap_logic_reset();

      // pins seen again once EXTEST is left, at half rate on two columns
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      rate_percent = 50;
      repeat (300) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("after EXTEST");

      // BIST refused while either lane is enabled; traffic goes on
      tap_ir(OP_MBIST, captured);
      for (int lanes = 1; lanes <= 3; lanes++) begin
        write_quiet(ADDR_CTRL, lanes);
        tap_dr(64'h1, MBIST_WIDTH, out);
        repeat (100) @(posedge pins.clk);
        tap_dr(64'h0, MBIST_WIDTH, out);
        if (!out[MBIST_REFUSED] || out[MBIST_BUSY]) fail($sformatf("MBIST register %0h after a refused request", out[MBIST_WIDTH-1:0]));
        read_register(ADDR_BIST_RESULT, value, 0);
        if (!value[12] || value[15]) fail($sformatf("BIST_RESULT %04h after a refused request", value));
      end
      generator = GEN_UNIFORM;
      repeat (300) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("after a refused BIST");
      if (!seen_ready) fail("READY fell after a refused BIST");

      // BIST through the MBIST register, with the lanes disabled
      write_quiet(ADDR_CTRL, 0);
      tap_dr(64'h1, MBIST_WIDTH, out);
      repeat (12000) @(posedge pins.clk);
      tap_dr(64'h0, MBIST_WIDTH, out);
      expected_word = chip_model::mbist_value(done_result(), done_result_high());
      if (out[MBIST_WIDTH-1:0] !== expected_word[MBIST_WIDTH-1:0]) begin
        fail($sformatf("MBIST register %0h after a BIST, expected %0h", out[MBIST_WIDTH-1:0], expected_word[MBIST_WIDTH-1:0]));
      end
      model.bist_result = done_result();
      model.bist_result_high = done_result_high();
      model.bist_ran();
      expect_register(ADDR_BIST_RESULT, done_result(), "BIST result over SPI");
      if (WIDE_PART) expect_register(ADDR_BIST_RESULT_HI, done_result_high(), "BIST result of macros 12 to 19 over SPI");
      if (seen_ready) fail("READY still shown after a BIST");

      // a scan shift with the macros already overwritten, then the reset that
      // both of them need
      scan_shift("scan after BIST");

      // reset, then traffic into cleared buffers
      rate_percent = 100;
      pulse_rst_n(5);
      write_quiet(ADDR_CTRL, 3);
      wait_until_ready("reset after BIST");
      columns_per_bank(8);
      write_quiet(ADDR_CTRL, 0);
      load_skew(20);
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      repeat (1000) @(posedge pins.clk);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      swap_and_drain("frame after BIST");
      read_spectrum_set();
      read_counters("after BIST and reset");
      tap_ir(OP_MBIST, captured);
      tap_dr(64'h0, MBIST_WIDTH, out);
      if (out[MBIST_WIDTH-1:0] !== '0) fail($sformatf("MBIST register %0h after a reset", out[MBIST_WIDTH-1:0]));
    endtask

    task automatic run_idle();
      realtime start;
      write_quiet(ADDR_CTRL, 3);
      measure_drain("idle");
      repeat (100) @(posedge pins.clk);
      start = posedge_time;
      repeat (window_cycles) @(posedge pins.clk);
      $display("FIGURE idle_start_ns %0d", longint'(start));
      $display("FIGURE idle_end_ns %0d", longint'(posedge_time));
      read_counters("idle");
    endtask

    task automatic run_partial();
      realtime start;
      int drains_before;
      random_edges(-30, 10, 25);
      random_weights(255);
      write_edges();
      write_weights();
      write_register(ADDR_CENTROID_INIT, 70);
      write_register(ADDR_BANK_MASK, ALL_BANKS & ~(ALL_BANKS >> (BANKS / 2)));
      measure_drain("partial settings");
      all_columns();
      load_skew(50);
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      rate_percent = 50;
      repeat (2000) @(posedge pins.clk);

      // half the banks masked, half rate, the fitter draining the last frame
      drains_before = drains_seen;
      request_swap("partial load");
      start = swap_time[swap_time.size() - 1];
      while (posedge_time < start + window_cycles * period_ns) @(posedge pins.clk);
      $display("FIGURE partial_start_ns %0d", longint'(start));
      $display("FIGURE partial_end_ns %0d", longint'(start + window_cycles * period_ns));
      wait_drain(drains_before, "partial load");
      generator = GEN_OFF;
      repeat (40) @(posedge pins.clk);
      read_counters("partial");
      columns_per_bank(16);
      read_spectrum_set();
    endtask


    // BIST and the skew tables

    // Each probe makes its BIST request and its SPI access at this fraction
    // of a clk period after a rising edge. Both crossings then take the same
    // edges in every probe, so offsets between them count whole cycles.
    real     probe_phase = 0.3;
    int      probe_lead = 200;

    // Writes of the start sweep are cut by rst_n this many cycles after the
    // request, once the FLAGS read after the write has ended (51 SPI periods)
    // and before the first march element reaches the column.
    int      start_cut = 0;
    int      start_column = -1;
    int      end_column = 128;
    int      after_bist[2][COLUMNS];
    int      busy_from = 0;
    int      busy_until = 0;
    int      probe_resets = 0;

    function automatic realtime probe_time(int cycles);
      return posedge_time + (cycles + probe_phase) * period_ns;
    endfunction

    // a table word that differs from `other` and from both solid backgrounds
    function automatic int table_word(int other = -1);
      int value;
      do value = random_range(1, 'hFFFE); while (value == other);
      return value;
    endfunction

    function automatic int table_address(int lane, int column);
      return ADDR_SKEW0 + COLUMNS * lane + column;
    endfunction

    function automatic string probe_name(int kind, int lane);
      string access = "write";
      if (kind == PROBE_STATUS) return "STATUS read";
      if (kind == PROBE_READ) access = "read";
      return $sformatf("%s of lane %0d's table", access, lane);
    endfunction

    function automatic string outcome_name(bit refused);
      string name = "carried out";
      if (refused) name = "refused";
      return name;
    endfunction

    // The MBIST register requests a run at the falling tck edge in
    // Update-DR, four periods more than its length (twenty or 28) after a
    // shift starts from Run-Test/Idle or Update-DR.
    task automatic bist_request_at(input realtime update_at);
      logic [63:0] out;
      if (tap_state != TAP_IDLE && tap_state != TAP_UPDATE_DR) fail($sformatf("BIST request from TAP state %s", tap_state.name()));
      tap_dr(64'h1, MBIST_WIDTH, out, 0, 1, update_at - (MBIST_WIDTH + 4) * tck_period_ns);
    endtask

    // One access whose last command bit, edge 24 of a read or edge 40 of a
    // write, comes at `at`. A read returns its word.
    task automatic timed_access(input int kind, input int address, input int data, input realtime at,
                                output int value);
      int words[$];
      value = 0;
      if (kind == PROBE_WRITE) begin
        words.push_back(data);
        spi_write(address, words, 0, at - 39.5 * spi_period_ns);
      end else begin
        spi_read(address, 1, words, 0, at - 23.5 * spi_period_ns);
        value = words[0];
      end
    endtask

    // A BIST request and one access `offset` cycles after its Update-DR
    // edge, then FLAGS. The model takes either outcome until the next reset.
    task automatic bist_probe(input int kind, input int address, input int data, input int offset,
                              output int value, output int flags, output realtime request_at);
      request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      fork
        bist_request_at(request_at);
        timed_access(kind, address, data, request_at + offset * period_ns, value);
      join
      read_register(ADDR_FLAGS, flags, 0);
    endtask

    // rst_n and SOFT_RESET in turn
    task automatic probe_reset();
      probe_resets++;
      if (probe_resets % 2 == 0) soft_reset();
      else pulse_rst_n(4);
    endtask

    // 0 carried out, 1 refused, -1 neither. `seen` is the word read, or the
    // word read back after a write, and `kept` what the table held before.
    function automatic int access_result(int kind, int seen, int flags, int kept, int written);
      int refused_flag = 1 << FLAG_TABLE_REFUSED;
      if (kind == PROBE_READ) begin
        if (seen == kept && flags == 0) return 0;
        if (seen == 0 && flags == refused_flag) return 1;
      end else begin
        if (seen == written && flags == 0) return 0;
        if (seen == kept && flags == refused_flag) return 1;
      end
      return -1;
    endfunction

    function automatic void judge_access(string what, int kind, int lane, int offset, int result, bit refuse,
                                         int seen, int flags, int kept, int written);
      string detail;
      if (kind == PROBE_READ) detail = $sformatf("read %04h, FLAGS %04h, table held %04h", seen, flags, kept);
      else detail = $sformatf("wrote %04h, read back %04h, FLAGS %04h, table held %04h", written, seen, flags, kept);
      if (result < 0) begin
        fail($sformatf("%s: %s at offset %0d neither carried out nor refused (%s)", what, probe_name(kind, lane), offset, detail));
      end else if (result != refuse) begin
        fail($sformatf("%s: %s at offset %0d %s, expected %s (%s)", what, probe_name(kind, lane), offset,
                       outcome_name(result[0]), outcome_name(refuse), detail));
      end else if (verbose) begin
        note($sformatf("%s: %s at offset %0d %s", what, probe_name(kind, lane), offset, outcome_name(refuse)));
      end
    endfunction

    // The first march element writes one end of a table before the other.
    // A BIST cut at the start sweep's cut edge shows which end it has not
    // reached, and the sweep's column lies there.
    task automatic find_start_column();
      int words[$];
      int low[2][$];
      int high[2][$];
      int value;
      bit kept_low = 1;
      bit kept_high = 1;
      realtime request_at;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < 8; i++) begin
          low[lane].push_back(table_word());
          high[lane].push_back(table_word());
        end
        spi_write(table_address(lane, 0), low[lane]);
        spi_write(table_address(lane, COLUMNS - 8), high[lane]);
      end
      wait_until_ready("before the first BIST");
      request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      fork
        bist_request_at(request_at);
        timed_access(PROBE_STATUS, ADDR_STATUS, 0, request_at + 50 * period_ns, value);
      join
      if (!value[4]) fail($sformatf("BIST_BUSY reads 0 fifty cycles after a BIST request (STATUS %04h)", value));
      model.bist_started();
      pulse_rst_n(4, request_at + start_cut * period_ns);
      for (int lane = 0; lane < 2; lane++) begin
        spi_read(table_address(lane, 0), 8, words, 0);
        foreach (words[i]) if (words[i] != low[lane][i]) kept_low = 0;
        spi_read(table_address(lane, COLUMNS - 8), 8, words, 0);
        foreach (words[i]) if (words[i] != high[lane][i]) kept_high = 0;
      end
      if (kept_high) start_column = COLUMNS - 6;
      else if (kept_low) start_column = 5;
      else fail($sformatf("a BIST cut after %0d cycles changed both ends of a skew table", start_cut));
      note($sformatf("a BIST cut after %0d cycles leaves columns %0d to %0d, so the start sweep uses column %0d",
                     start_cut, kept_high ? COLUMNS - 8 : 0, kept_high ? COLUMNS - 1 : 7, start_column));
      wait_until_ready("after a cut BIST");
    endtask

    // Around the start: STATUS reads show the first offset with BIST_BUSY at
    // 1, and a table access must be refused from the offset before it, the
    // cycle that accepts the request.
    task automatic sweep_bist_start();
      int value;
      int flags;
      int seen;
      realtime request_at;
      bit found;
      start_cut = int'(51.0 * spi_period_ns / period_ns) + 12;
      find_start_column();
      find_busy_from("start sweep", found);
      if (!found) return;

      for (int kind_index = 0; kind_index < 4; kind_index++) begin
        int lane = kind_index & 1;
        int kind = (kind_index < 2) ? PROBE_READ : PROBE_WRITE;
        int address = table_address(lane, start_column);
        for (int k = busy_from - 4; k <= busy_from + 1; k++) begin
          int kept = table_word();
          int written = table_word(kept);
          write_register(address, kept);
          bist_probe(kind, address, written, k, value, flags, request_at);
          if (kind == PROBE_WRITE) begin
            if (request_at + start_cut * period_ns < $realtime) fail("start sweep: the FLAGS read ended after the cut");
            pulse_rst_n(4, request_at + start_cut * period_ns);
            read_register(address, seen, 0);
          end else begin
            pulse_rst_n(4);
            seen = value;
          end
          judge_access("start sweep", kind, lane, k, access_result(kind, seen, flags, kept, written), k >= busy_from - 1,
                       seen, flags, kept, written);
          wait_until_ready("start sweep");
        end
      end
    endtask

    // STATUS reads at offsets -6 to 6, each in a BIST of its own, give s
    // (busy_from), the first offset at which BIST_BUSY reads 1.
    task automatic find_busy_from(input string what, output bit found);
      int busy[$];
      int value;
      int flags;
      realtime request_at;
      int first = -6;
      found = 0;
      for (int k = first; k <= 6; k++) begin
        bist_probe(PROBE_STATUS, ADDR_STATUS, 0, k, value, flags, request_at);
        busy.push_back(value[4]);
        pulse_rst_n(4);
        wait_until_ready(what);
      end
      busy_from = 999;
      foreach (busy[i]) begin
        if (busy[i] && busy_from == 999) busy_from = first + i;
        if (!busy[i] && busy_from != 999) fail($sformatf("%s: BIST_BUSY read 0 at offset %0d after 1 at %0d", what, first + i, busy_from));
      end
      if (busy_from == 999 || busy_from == first) begin
        fail($sformatf("%s: BIST_BUSY did not rise inside offsets %0d to 6", what, first));
        return;
      end
      note($sformatf("%s: BIST_BUSY reads 1 from offset %0d", what, busy_from));
      found = 1;
    endtask

    // Waits for a BIST to finish and checks its result.
    task automatic wait_bist_done(input string what);
      int value;
      int polls = 0;
      do begin
        repeat (400) @(posedge pins.clk);
        read_register(ADDR_BIST_RESULT, value, 0);
        polls++;
      end while (!value[14] && polls < 100);
      if (value != 'h6000) fail($sformatf("%s: BIST_RESULT %04h, expected 6000 (done, pass)", what, value));
      if (WIDE_PART) check_result_high(what);
      model.bist_result = value;
      model.bist_ran();
    endtask

    // no fail bit of macros 12 to 19 after a run that passed
    task automatic check_result_high(input string what);
      int value;
      read_register(ADDR_BIST_RESULT_HI, value, 0);
      if (value != 0) fail($sformatf("%s: BIST_RESULT_HI %04h, expected 0", what, value));
      model.bist_result_high = value;
    endtask

    // an MBIST register shifted out, against its capture value
    function automatic bit mbist_is(logic [63:0] shifted, logic [23:0] expected);
      return shifted[MBIST_WIDTH-1:0] === expected[MBIST_WIDTH-1:0];
    endfunction

    // A whole BIST with no table access and a STATUS read in every frame
    // time. It brackets the end and shows what a BIST leaves in the tables.
    task automatic reference_bist(output int last_busy, output int first_idle);
      int value;
      int words[$];
      int step = int'(50.0 * spi_period_ns / period_ns) + 1;
      realtime request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      bist_request_at(request_at);
      last_busy = -1;
      first_idle = -1;
      for (int m = step / 2 + 10; m < 20000 && first_idle < 0; m += step) begin
        timed_access(PROBE_STATUS, ADDR_STATUS, 0, request_at + m * period_ns, value);
        if (value[4]) last_busy = m;
        else first_idle = m;
      end
      if (last_busy < 0 || first_idle < 0) begin
        if (last_busy < 0) fail("reference BIST: BIST_BUSY never read 1");
        else fail("reference BIST: BIST_BUSY did not fall in 20,000 cycles");
        return;
      end
      note($sformatf("reference BIST: BIST_BUSY falls between offsets %0d and %0d", last_busy, first_idle));
      read_register(ADDR_BIST_RESULT, value, 0);
      if (value != 'h6000) fail($sformatf("reference BIST: BIST_RESULT %04h, expected 6000 (done, pass)", value));
      if (WIDE_PART) check_result_high("reference BIST");
      model.bist_result = value;
      model.bist_ran();
      pulse_rst_n(4);
      for (int lane = 0; lane < 2; lane++) begin
        spi_read(table_address(lane, end_column - 8), 16, words, 0);
        foreach (words[i]) after_bist[lane][end_column - 8 + i] = words[i];
      end
      note($sformatf("reference BIST: columns %0d to %0d of lane 0 read %04h to %04h", end_column - 8, end_column + 7,
                     after_bist[0][end_column - 8], after_bist[0][end_column + 7]));
      wait_until_ready("after the reference BIST");
    endtask

    // a table around the end column, against what a whole BIST leaves
    task automatic check_after_bist(input string what, input int lane, input int first, input int count);
      int words[$];
      spi_read(table_address(lane, first), count, words, 0);
      foreach (words[i]) begin
        if (words[i] != after_bist[lane][first + i]) begin
          fail($sformatf("%s: lane %0d column %0d reads %04h, expected %04h", what, lane, first + i, words[i],
                         after_bist[lane][first + i]));
        end
      end
    endtask

    // Accesses in the middle of a BIST while events arrive, each refused and
    // flagged on its own. trst_n does not end the run.
    task automatic bist_mid_run();
      int value;
      logic [63:0] out;
      logic [3:0] captured;
      realtime request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      if (!value[4]) fail($sformatf("mid-BIST: STATUS %04h after a request", value));
      model.bist_started();
      read_register(ADDR_STATUS, value);

      for (int lane = 0; lane < 2; lane++) begin
        int column = end_column + 2 + 3 * lane;
        write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
        write_register(table_address(lane, column), table_word(after_bist[lane][column]));
        read_register(ADDR_FLAGS, value);
        if (!value[FLAG_TABLE_REFUSED]) fail($sformatf("a write to lane %0d's table during BIST was not flagged", lane));
        write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
        read_register(table_address(lane, column - 1), value);
        read_register(ADDR_FLAGS, value);
        if (!value[FLAG_TABLE_REFUSED]) fail($sformatf("a read of lane %0d's table during BIST was not flagged", lane));
      end

      // trst_n, IDCODE, and the run still holds the tables
      #(random_real(tck_period_ns));
      pins.trst_n = 1'b0;
      tap_state = TAP_RESET;
      #(tck_period_ns * 2);
      pins.trst_n = 1'b1;
      check_idcode("trst_n during BIST");
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      write_register(table_address(1, end_column), table_word(after_bist[1][end_column]));
      read_register(table_address(0, end_column), value);
      read_register(ADDR_FLAGS, value);
      read_register(ADDR_STATUS, value);
      tap_ir(OP_MBIST, captured);
      tap_dr(64'h0, MBIST_WIDTH, out);
      if (!out[MBIST_BUSY] || out[MBIST_DONE]) fail($sformatf("MBIST register %0h after trst_n during BIST, expected busy", out[MBIST_WIDTH-1:0]));
      wait_bist_done("BIST across trst_n");
      read_register(ADDR_STATUS, value);

      // the first accesses after a soft reset that follows the BIST
      soft_reset();
      for (int lane = 0; lane < 2; lane++) check_after_bist("after a BIST with refused writes", lane, end_column - 8, 16);
      wait_until_ready("after a BIST with refused writes");
    endtask

    // Around the end: STATUS reads find the first offset with BIST_BUSY at 0
    // by bisection, and a table access must be carried out from there on.
    task automatic sweep_bist_end(input int last_busy, input int first_idle);
      int value;
      int flags;
      int seen;
      realtime request_at;
      int low = last_busy;
      int high = first_idle;
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        bist_probe(PROBE_STATUS, ADDR_STATUS, 0, middle, value, flags, request_at);
        if (value[4]) low = middle;
        else high = middle;
        pulse_rst_n(4);
        wait_until_ready("end search");
      end
      busy_until = high;
      note($sformatf("end sweep: BIST_BUSY reads 0 from offset %0d", busy_until));

      for (int step = 0; step < 2; step++) begin
        int k = busy_until + (step ? 1 : -2);
        bist_probe(PROBE_STATUS, ADDR_STATUS, 0, k, value, flags, request_at);
        if (value[4] != (k < busy_until)) fail($sformatf("end sweep: BIST_BUSY reads %0d at offset %0d", value[4], k));
        pulse_rst_n(4);
        wait_until_ready("end sweep");
      end

      for (int kind_index = 0; kind_index < 4; kind_index++) begin
        int lane = kind_index & 1;
        int kind = (kind_index < 2) ? PROBE_READ : PROBE_WRITE;
        int address = table_address(lane, end_column);
        int kept = after_bist[lane][end_column];
        for (int k = busy_until - 2; k <= busy_until + 1; k++) begin
          int written = table_word(kept);
          bist_probe(kind, address, written, k, value, flags, request_at);
          probe_reset();
          if (kind == PROBE_WRITE) begin
            int words[$];
            spi_read(address - 1, 3, words, 0);
            seen = words[1];
            if (words[0] != after_bist[lane][end_column - 1] || words[2] != after_bist[lane][end_column + 1]) begin
              fail($sformatf("end sweep: a write at offset %0d changed a neighbour of its column (%04h %04h)", k,
                             words[0], words[2]));
            end
          end else begin
            seen = value;
          end
          judge_access("end sweep", kind, lane, k, access_result(kind, seen, flags, kept, written), k < busy_until,
                       seen, flags, kept, written);
          wait_until_ready("end sweep");
        end
      end
    endtask

    // A BIST cut by rst_n or SOFT_RESET, then the first accesses after the reset
    task automatic bist_cut(input bit by_soft_reset);
      int value;
      string what = "rst_n during BIST";
      int column = end_column - 6;
      realtime request_at = probe_time(probe_lead);
      if (by_soft_reset) what = "SOFT_RESET during BIST";
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (random_range(1500, 3000)) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      if (!value[4]) fail($sformatf("%s: STATUS %04h before the reset", what, value));
      model.bist_started();
      if (by_soft_reset) soft_reset();
      else pulse_rst_n(random_range(3, 8));
      for (int lane = 0; lane < 2; lane++) write_register(table_address(lane, column + lane), table_word());
      for (int lane = 0; lane < 2; lane++) read_register(table_address(lane, column + lane), value);
      read_register(ADDR_STATUS, value, 0);
      if (value[4]) fail($sformatf("%s: STATUS %04h after the reset", what, value));
      read_register(ADDR_BIST_RESULT, value);
      read_register(ADDR_FLAGS, value);
      wait_until_ready(what);
    endtask

    // A BIST request that meets a soft reset waits for its end and is
    // refused there, because READY is 0. Taken just before the reset, it
    // would start a run that the reset ends, which leaves BIST_RESULT at 0.
    task automatic bist_request_in_reset();
      int value;
      realtime written_at = probe_time(probe_lead);
      int words[$];
      words.push_back(1 << CMD_SOFT_RESET);
      status_sync = 1;
      fork
        spi_write(ADDR_COMMAND, words, 0, written_at - 39.5 * spi_period_ns);
        bist_request_at(written_at + 6 * period_ns);
      join
      reset_cycle = spi_rise_cycle;
      write_register(table_address(0, end_column - 3), table_word());
      read_register(table_address(0, end_column - 3), value);
      read_register(ADDR_STATUS, value, 0);
      if (value[4]) fail($sformatf("BIST request during a soft reset: STATUS %04h", value));
      read_register(ADDR_BIST_RESULT, value, 0);
      if (value != 'h1000 && value != 'h0000) fail($sformatf("BIST request during a soft reset: BIST_RESULT %04h", value));
      note($sformatf("BIST request during a soft reset: BIST_RESULT %04h", value));
      model.bist_result = value;
      read_register(ADDR_FLAGS, value);
      wait_until_ready("BIST request during a soft reset");
    endtask

    task automatic run_bist_table();
      int words[$];
      logic [3:0] captured;
      int last_busy;
      int first_idle;

      // the revision in both identifiers
      spi_read(ADDR_ID, 1, words);
      check_idcode($sformatf("revision %0d", REVISION));

      // events at the pins throughout, with both lanes disabled
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      sweep_bist_start();
      reference_bist(last_busy, first_idle);
      if (first_idle < 0) return;
      bist_mid_run();
      sweep_bist_end(last_busy, first_idle);
      bist_cut(0);
      bist_cut(1);
      bist_request_in_reset();

      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("BIST and tables");
      spi_read(ADDR_ID, 1, words);
    endtask

    // Revision 3 where a BIST request meets an access or a reset

    // Each probe of these runs has its Update-DR edge at offset 0, as in the
    // sweeps above, and E0 is the last clk edge before it. An SPI command
    // whose last bit comes at offset k is taken at edge E0 + k + take_delay,
    // so the request is accepted at E0 + s - 1 + take_delay. A reset pin that
    // falls at offset j comes 0.3 of a period before edge E0 + j + 1, the
    // first edge after it.
    localparam int BIST_BUSY_CYCLES = 10251;
    localparam int CALIBRATION_EVENTS = 29;
    int      take_delay = 999;
    bit      calibrated = 0;

    function automatic realtime fall_time(realtime request_at, int offset);
      return request_at + (offset + 0.4) * period_ns;
    endfunction

    // The status monitor has already told the model that READY fell with
    // the run, so before the model hears of the accepting cycle it is put
    // back as that cycle found it.
    function automatic void restore_ready(bit was_ready);
      model.bist_unsure = 0;
      model.ready = was_ready;
    endfunction

    task automatic check_identifiers();
      int words[$];
      logic [3:0] captured;
      tap_ir(OP_IDCODE, captured);
      spi_read(ADDR_ID, 1, words);
      check_idcode($sformatf("revision %0d", REVISION));
    endtask

    // A CENTROID_INIT write taken at edge w acts for the events captured
    // from w + 1 on. One event a cycle on lane 0, each in a column of its
    // own with skew 0, captured at edges E0 - 8 to E0 + 20, lies inside the
    // window with the old centroid and below it with the new one, so
    // CNT_GATED counts the events after w. The model hears of none of it,
    // and a reset clears it all. The pins stay quiet until rst_n falls,
    // because the model still has lane 0 enabled and knows only these
    // columns' skew.
    task automatic find_take_delay(input string what);
      int words[$];
      int zeros[$];
      realtime request_at;
      longint first;
      int gated;
      int traffic = generator;
      for (int i = 0; i < CALIBRATION_EVENTS; i++) zeros.push_back(0);
      spi_write(ADDR_SKEW0, zeros);
      write_quiet(ADDR_CTRL, 1);
      generator = GEN_HOLD;
      request_at = probe_time(probe_lead);
      first = cycle + probe_lead - 8;
      words.push_back(300);
      fork
        spi_write(ADDR_CENTROID_INIT, words, 0, request_at - 39.5 * spi_period_ns, 0);
        // driven as the edge loop drives, once it has counted the edge
        begin
          longint capture;
          do begin
            @(posedge pins.clk);
            #(drive_delay_ns);
            capture = cycle + 1;
            pins.ev0_valid = capture >= first && capture < first + CALIBRATION_EVENTS;
            pins.ev0_ref = 1'b0;
            pins.ev0_col = COLUMN_BITS'(capture - first);
            pins.ev0_ts = 10'd200;
          end while (capture < first + CALIBRATION_EVENTS);
        end
      join
      repeat (20) @(posedge pins.clk);
      spi_read(ADDR_COUNTERS, 4, words, 0);
      gated = words[2];
      if (words[0] + words[2] != CALIBRATION_EVENTS) begin
        fail($sformatf("%s: %0d events binned and %0d gated, expected %0d in all", what, words[0], words[2],
                       CALIBRATION_EVENTS));
      end else begin
        take_delay = CALIBRATION_EVENTS - 9 - gated;
        note($sformatf("%s: an SPI command is taken %0d edges after the last edge before its last bit", what,
                       take_delay));
      end
      pulse_rst_n(4);
      generator = traffic;
      wait_until_ready(what);
    endtask

    task automatic calibrate_bist(input string what);
      bit found;
      if (calibrated) return;
      find_busy_from(what, found);
      if (!found) return;
      find_take_delay(what);
      calibrated = take_delay != 999;
    endtask

    // A read of BANK_MASK_NOW fetches TRK_CTRL two words ahead, so that the
    // response register holds TRK_CTRL's 0x0240, which a refused SPECTRUM
    // part 0 read returns again.
    task automatic load_response();
      int value;
      read_register(ADDR_BANK_MASK_NOW, value);
      if (model.response_care != 'hFFFF) fail("the model does not know the response register after a read");
    endtask

    // SPECTRUM: the probe column, and the column read before each probe so
    // that the holding register holds a known word. On the 512-column part
    // the probe column lies in the second spectrum macro.
    int      probe_column = COLUMNS - 55;
    int      kept_column = 137;
    logic [47:0] kept_word;
    logic [47:0] probe_word;

    // One frame of events on both lanes into the two columns, the kept
    // column twice as often, so that the two words differ in every part.
    // The columns lie in bank 2 and the last bank, and at 40% a lane bank 2
    // takes about one event in two cycles, so that its queue never
    // overflows. The counts are random and can still leave one part alike
    // (gate counts 256 apart share bits 31:24), so such a frame is filled
    // again, up to three times.
    task automatic fill_store(input string what);
      bit distinct = 0;
      for (int attempt = 0; attempt < 3 && !distinct; attempt++) begin
        columns.delete();
        columns.push_back(kept_column);
        columns.push_back(probe_column);
        load_skew(20);
        columns.push_back(kept_column);
        write_quiet(ADDR_CTRL, 3);
        generator = GEN_UNIFORM;
        rate_percent = 40;
        repeat (3000) @(posedge pins.clk);
        write_quiet(ADDR_CTRL, 0);
        rate_percent = 100;
        swap_and_drain(what);
        read_spectrum(kept_column, 1);
        read_spectrum(probe_column, 1);
        kept_word = spectrum_word[kept_column];
        probe_word = spectrum_word[probe_column];
        distinct = kept_word[15:0] != probe_word[15:0] && kept_word[31:16] != probe_word[31:16]
                   && kept_word[47:32] != probe_word[47:32] && kept_word[31:16] != 0 && probe_word[15:0] != 0
                   && probe_word[15:0] != 'h0240;
      end
      if (!distinct) begin
        fail($sformatf("%s: columns %0d and %0d hold %012h and %012h, which do not differ in every part", what,
                       kept_column, probe_column, kept_word, probe_word));
      end
    endtask

    // A part 0 read of the kept column loads the holding register. The
    // parts fetched ahead of it do not read the store.
    task automatic load_holding(input string what);
      int value;
      read_register(ADDR_SPECTRUM + 4 * kept_column, value);
      if (value != kept_word[15:0]) fail($sformatf("%s: kept column reads %04h, expected %04h", what, value, kept_word[15:0]));
    endtask

    // 0 carried out, 1 refused, -1 neither, from parts 0 to 2 of one burst.
    // Carried out, they give the stored word. Refused, part 0 reads the
    // response of the read before it, 0x0240 (load_response), and parts 1
    // and 2 the holding register.
    function automatic int spectrum_result(int words[$], int flags, logic [47:0] stored, logic [47:0] held);
      logic [47:0] seen = {words[2][15:0], words[1][15:0], words[0][15:0]};
      if (seen === stored && flags == 0) return 0;
      if (seen === {held[47:16], 16'h0240} && flags == (1 << FLAG_TABLE_REFUSED)) return 1;
      return -1;
    endfunction

    function automatic void judge_spectrum(string what, int offset, int result, bit refuse, int words[$], int flags,
                                           logic [47:0] stored, logic [47:0] held);
      string detail = $sformatf("parts %04h %04h %04h, FLAGS %04h, store %012h, holding %08h", words[0], words[1],
                                words[2], flags, stored, held[47:16]);
      if (result < 0) begin
        fail($sformatf("%s: SPECTRUM read at offset %0d neither carried out nor refused (%s)", what, offset, detail));
      end else if (result != refuse) begin
        fail($sformatf("%s: SPECTRUM read at offset %0d %s, expected %s (%s)", what, offset, outcome_name(result[0]),
                       outcome_name(refuse), detail));
      end else begin
        note($sformatf("%s: SPECTRUM read at offset %0d %s", what, offset, outcome_name(refuse)));
      end
    endfunction

    // A BIST request, and a burst of parts 0 to 2 of the probe column whose
    // part 0 is taken at `offset`, then FLAGS. The model hears of both after
    // the fact, in the order of their cycles.
    task automatic spectrum_probe(input int offset, input int accept_offset, input bit finished,
                                  output int words[$], output int flags, output bit refuse);
      realtime request_at = probe_time(probe_lead);
      int expected;
      int care;
      bit was_ready = model.ready;
      model.bist_unsure = 1;
      fork
        bist_request_at(request_at);
        spi_read(ADDR_SPECTRUM + 4 * probe_column, 3, words, 0, request_at + offset * period_ns - 23.5 * spi_period_ns);
      join
      read_register(ADDR_FLAGS, flags, 0);
      restore_ready(was_ready);
      if (offset >= accept_offset && !model.bist_accept()) fail("the model refused a BIST request");
      if (finished) model.bist_finished();
      refuse = model.spectrum_outcome(ADDR_SPECTRUM + 4 * probe_column) == TABLE_REFUSED;
      model.read(spi_rise_cycle, ADDR_SPECTRUM + 4 * probe_column, expected, care);
      if (((words[0] ^ expected) & care) != 0) begin
        fail($sformatf("SPECTRUM part 0 at offset %0d read %04h, the model gives %04h", offset, words[0], expected));
      end
      if (offset < accept_offset && !model.bist_accept()) fail("the model refused a BIST request");
    endtask

    // Around the start: carried out up to s - 2, refused from s - 1, the
    // cycle that accepts the request, on. Each probe has a frame of its own,
    // because the BIST overwrites the store.
    task automatic spectrum_sweep_start();
      int words[$];
      int flags;
      bit refuse;
      for (int k = busy_from - 2; k <= busy_from + 1; k++) begin
        fill_store("spectrum start sweep");
        load_holding("spectrum start sweep");
        load_response();
        spectrum_probe(k, busy_from - 1, 0, words, flags, refuse);
        judge_spectrum("spectrum start sweep", k, spectrum_result(words, flags, probe_word, kept_word), refuse, words,
                       flags, probe_word, kept_word);
        pulse_rst_n(4);
        wait_until_ready("spectrum start sweep");
      end
    endtask

    // Around the end: BIST_BUSY reads 1 at e - 1 and 0 at e = s + 10,251, and
    // a part 0 read is refused up to e - 1 and carried out from e. A whole
    // BIST leaves every word at 0, so a read carried out also replaces the
    // holding register with 0.
    task automatic spectrum_sweep_end();
      int words[$];
      int flags;
      int value;
      bit refuse;
      realtime request_at;
      int busy_end = busy_from + BIST_BUSY_CYCLES;
      for (int k = busy_end - 1; k <= busy_end; k++) begin
        bist_probe(PROBE_STATUS, ADDR_STATUS, 0, k, value, flags, request_at);
        if (value[4] != (k < busy_end)) fail($sformatf("spectrum end sweep: BIST_BUSY reads %0d at offset %0d", value[4], k));
        model.macros_overwritten();
        probe_reset();
        wait_until_ready("spectrum end sweep");
      end
      for (int k = busy_end - 2; k <= busy_end + 1; k++) begin
        fill_store("spectrum end sweep");
        load_holding("spectrum end sweep");
        load_response();
        spectrum_probe(k, busy_from - 1, k >= busy_end, words, flags, refuse);
        judge_spectrum("spectrum end sweep", k, spectrum_result(words, flags, '0, kept_word), refuse, words, flags, '0,
                       kept_word);
        probe_reset();
        wait_until_ready("spectrum end sweep");
      end
    endtask

    // Parts 1 and 2 of a burst whose part 0 reads were refused hold the word
    // of the kept column.
    function automatic void check_held(string what, int words[$], int first);
      for (int w = first; w + 2 < words.size(); w += 4) begin
        if (words[w + 1] != kept_word[31:16] || words[w + 2] != kept_word[47:32]) begin
          fail($sformatf("%s: parts 1 and 2 read %04h %04h, expected the holding register %04h %04h", what,
                         words[w + 1], words[w + 2], kept_word[31:16], kept_word[47:32]));
        end
      end
    endfunction

    // Reads in the middle of a BIST while events arrive, across trst_n, and
    // at once after a soft reset that follows the end of the run.
    task automatic spectrum_mid_run();
      int words[$];
      int value;
      logic [63:0] out;
      logic [3:0] captured;
      realtime request_at;
      fill_store("mid-BIST spectrum");
      load_holding("mid-BIST spectrum");
      request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      if (!value[4]) fail($sformatf("mid-BIST spectrum: STATUS %04h after a request", value));
      model.bist_started();
      model.bist_result = 'h8000;

      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      load_response();
      spi_read(ADDR_SPECTRUM + 4 * probe_column, 8, words);
      check_held("mid-BIST spectrum", words, 0);
      read_register(ADDR_FLAGS, value);

      // trst_n does not end the run, and the store stays held
      #(random_real(tck_period_ns));
      pins.trst_n = 1'b0;
      tap_state = TAP_RESET;
      #(tck_period_ns * 2);
      pins.trst_n = 1'b1;
      check_idcode("trst_n during a BIST");
      write_register(ADDR_COMMAND, 1 << CMD_CLEAR_FLAGS);
      load_response();
      spi_read(ADDR_SPECTRUM + 4 * kept_column, 3, words);
      check_held("spectrum after trst_n during a BIST", words, 0);
      read_register(ADDR_FLAGS, value);
      tap_ir(OP_MBIST, captured);
      tap_dr(64'h0, MBIST_WIDTH, out);
      if (!mbist_is(out, model.mbist_word())) begin
        fail($sformatf("MBIST register %0h after trst_n during a BIST, expected %0h", out[MBIST_WIDTH-1:0], model.mbist_word()));
      end
      wait_bist_done("BIST with refused SPECTRUM reads");
      model.bist_finished();
      tap_dr(64'h0, MBIST_WIDTH, out);
      if (!mbist_is(out, chip_model::mbist_value('h6000, 0))) fail($sformatf("MBIST register %0h after a BIST, expected done and pass", out[MBIST_WIDTH-1:0]));

      // a soft reset just after the run, then a read carried out at once
      soft_reset();
      spi_read(ADDR_SPECTRUM + 4 * probe_column, 3, words);
      if (words[0] != 0 || words[1] != 0 || words[2] != 0) begin
        fail($sformatf("spectrum after a whole BIST reads %04h %04h %04h, expected 0", words[2], words[1], words[0]));
      end
      read_register(ADDR_FLAGS, value);
      read_register(ADDR_STATUS, value);
      wait_until_ready("after a BIST with refused SPECTRUM reads");
    endtask

    // A BIST ended by rst_n or SOFT_RESET, and a burst carried out at once
    task automatic spectrum_after_cut(input bit by_soft_reset);
      int value;
      int words[$];
      string what = "SPECTRUM after rst_n during BIST";
      realtime request_at = probe_time(probe_lead);
      if (by_soft_reset) what = "SPECTRUM after SOFT_RESET during BIST";
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (random_range(1500, 3000)) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      if (!value[4]) fail($sformatf("%s: STATUS %04h before the reset", what, value));
      model.bist_started();
      if (by_soft_reset) soft_reset();
      else pulse_rst_n(random_range(3, 8));
      spi_read(ADDR_SPECTRUM + 4 * probe_column, 4, words);
      read_register(ADDR_FLAGS, value);
      read_register(ADDR_BIST_RESULT, value);
      wait_until_ready(what);
    endtask

    task automatic run_bist_spectrum();
      logic [3:0] captured;
      check_identifiers();

      // events at the pins throughout, with both lanes disabled outside the frames
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("spectrum");
      if (!calibrated) return;
      spectrum_sweep_start();
      spectrum_mid_run();
      tap_ir(OP_MBIST, captured);
      spectrum_sweep_end();
      spectrum_after_cut(0);
      spectrum_after_cut(1);

      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("BIST and spectrum");
      check_identifiers();
    endtask

    // CTRL: a write of `lanes` taken at `offset` beside a BIST request. A
    // write that enables a lane in the accepting cycle refuses the request,
    // as an enabled lane does. The lanes then count as usual.
    task automatic lane_probe(input int offset, input int lanes, input string what);
      realtime request_at;
      int words[$];
      int value;
      longint written_cycle;
      bit started;
      string outcome;
      logic [63:0] out;
      words.push_back(lanes);
      pause = 1;
      repeat (model.guard_before + 4) @(posedge pins.clk);
      request_at = probe_time(probe_lead);
      model.bist_unsure = 1;
      fork
        bist_request_at(request_at);
        spi_write(ADDR_CTRL, words, 0, request_at + offset * period_ns - 39.5 * spi_period_ns, 0);
      join
      written_cycle = spi_rise_cycle;

      // the model in the order of the cycles
      model.bist_unsure = 0;
      if (offset < busy_from - 1) begin
        model.write(written_cycle, ADDR_CTRL, lanes);
        started = model.bist_accept();
      end else if (offset == busy_from - 1) begin
        started = model.bist_accept(lanes);
        model.write(written_cycle, ADDR_CTRL, lanes);
      end else begin
        started = model.bist_accept();
        model.write(written_cycle, ADDR_CTRL, lanes);
      end
      repeat (model.guard_after + 4) @(posedge pins.clk);
      pause = 0;
      repeat (40) @(posedge pins.clk);

      read_register(ADDR_STATUS, value);
      read_register(ADDR_CTRL, value);
      read_register(ADDR_BIST_RESULT, value);
      tap_dr(64'h0, MBIST_WIDTH, out);
      if (!mbist_is(out, model.mbist_word())) begin
        fail($sformatf("%s: MBIST register %0h, expected %0h", what, out[MBIST_WIDTH-1:0], model.mbist_word()));
      end
      // Refused, the lanes count as usual. A lane enabled in the run
      // discards its events while READY is 0.
      if (!started || lanes != 0) begin
        repeat (300) @(posedge pins.clk);
        read_counters(what);
        if (!started && lanes != 0 && counter_value[CNT_BINNED] == 0) fail($sformatf("%s: no event counted", what));
        read_register(ADDR_FLAGS, value);
      end
      outcome = started ? "runs" : "is refused";
      note($sformatf("%s: CTRL %0d at offset %0d, BIST %s", what, lanes, offset, outcome));
      probe_reset();
      wait_until_ready(what);
      if (started) load_skew(20);
    endtask

    task automatic run_bist_lane();
      logic [3:0] captured;
      check_identifiers();
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("lane");
      if (!calibrated) return;
      columns_per_bank(4);
      load_skew(20);

      // a lane enabled before the request, then enabled in the accepting
      // cycle (each lane and both), a write of 0 there, and a write that
      // comes one cycle after it, in the run
      lane_probe(busy_from - 2, random_range(1, 3), "CTRL before the accepting cycle");
      for (int lanes = 1; lanes <= 3; lanes++) lane_probe(busy_from - 1, lanes, "CTRL in the accepting cycle");
      lane_probe(busy_from - 1, 0, "CTRL of 0 in the accepting cycle");
      lane_probe(busy_from, random_range(1, 3), "CTRL in the first cycle of the run");

      // the reset after that run ended it: the lanes count at once, and bin
      write_quiet(ADDR_CTRL, 3);
      repeat (500) @(posedge pins.clk);
      write_quiet(ADDR_CTRL, 0);
      read_counters("lanes after a BIST cut by a reset");
      swap_and_drain("lanes after a BIST cut by a reset");
      read_spectrum_set();
      check_identifiers();
    endtask

    // trst_n falls at offset `cut` (fall_time) while one access is taken in
    // the accepting cycle, at offset s - 1. trst_n reaches the request at the
    // first edge after its fall. At offset accepting_cut() that is the
    // accepting edge itself, so the request runs and the access is refused.
    // One offset earlier the request is discarded and the access carried out.
    function automatic int accepting_cut();
      return busy_from - 2 + take_delay;
    endfunction

    task automatic trst_probe(input int kind, input int address, input int data, input int cut,
                              output int value, output int flags, output realtime request_at, output bit taken);
      realtime fall_at;
      bit was_ready = model.ready;
      request_at = probe_time(probe_lead);
      fall_at = fall_time(request_at, cut);
      if (fall_at <= request_at) fail($sformatf("trst_n at offset %0d would fall before Update-DR", cut));
      model.bist_unsure = 1;
      fork
        bist_request_at(request_at);
        timed_access(kind, address, data, request_at + (busy_from - 1) * period_ns, value);
        begin
          #(fall_at - $realtime);
          pins.trst_n = 1'b0;
          tap_state = TAP_RESET;
          #(tck_period_ns * 2);
          pins.trst_n = 1'b1;
        end
      join
      read_register(ADDR_FLAGS, flags, 0);
      restore_ready(was_ready);
      taken = cut >= accepting_cut();
      if (taken && !model.bist_accept()) fail("the model refused a BIST request");
    endtask

    task automatic trst_sweep();
      int value;
      int flags;
      int seen;
      logic [3:0] captured;
      logic [63:0] out;
      realtime request_at;
      bit taken;
      bit refuse;
      string outcome;
      string access;
      start_cut = int'(51.0 * spi_period_ns / period_ns) + 12;
      find_start_column();
      for (int kind_index = 0; kind_index < 3; kind_index++) begin
        for (int cut = accepting_cut() - 1; cut <= accepting_cut() + 1; cut++) begin
          int kept = table_word();
          int written = table_word(kept);
          int kind = (kind_index == 1) ? PROBE_WRITE : PROBE_READ;
          int lane = (kind_index == 1) ? 0 : 1;
          int address = table_address(lane, start_column);
          if (kind_index == 2) address = ADDR_SPECTRUM + 4 * probe_column;
          else write_register(address, kept);
          if (kind_index == 2) load_response();
          tap_ir(OP_MBIST, captured);
          trst_probe(kind, address, written, cut, value, flags, request_at, taken);
          if (kind_index == 2) refuse = model.spectrum_outcome(address) == TABLE_REFUSED;
          else refuse = model.table_outcome(lane) == TABLE_REFUSED;

          if (kind_index == 2) begin
            // The store holds what the calibration BISTs left, so FLAGS
            // tells a read carried out from one refused, which returns the
            // response of the read before it. Then the run itself:
            // BIST_BUSY, the MBIST register and the result.
            int result = (value == 'h0240 && flags == 1 << FLAG_TABLE_REFUSED) ? 1 : (flags == 0) ? 0 : -1;
            string detail = $sformatf("read %04h, FLAGS %04h", value, flags);
            if (result < 0) fail($sformatf("trst_n sweep: SPECTRUM read with trst_n at offset %0d neither carried out nor refused (%s)", cut, detail));
            else if (result != refuse) fail($sformatf("trst_n sweep: SPECTRUM read with trst_n at offset %0d %s, expected %s (%s)", cut,
                                                      outcome_name(result[0]), outcome_name(refuse), detail));
            read_register(ADDR_STATUS, value, 0);
            if (value[4] != taken) fail($sformatf("trst_n sweep: STATUS %04h after trst_n at offset %0d", value, cut));
            if (cut == accepting_cut()) check_idcode("trst_n in the accepting cycle");
            tap_ir(OP_MBIST, captured);
            tap_dr(64'h0, MBIST_WIDTH, out);
            if (!mbist_is(out, model.mbist_word())) begin
              fail($sformatf("trst_n sweep: MBIST register %0h after trst_n at offset %0d, expected %0h", out[MBIST_WIDTH-1:0],
                             cut, model.mbist_word()));
            end
            if (cut == accepting_cut()) begin
              wait_bist_done("BIST taken in the cycle of trst_n");
              model.bist_finished();
              tap_ir(OP_MBIST, captured);
              tap_dr(64'h0, MBIST_WIDTH, out);
              if (!mbist_is(out, chip_model::mbist_value('h6000, 0))) fail($sformatf("MBIST register %0h after a BIST taken with trst_n", out[MBIST_WIDTH-1:0]));
            end else begin
              read_register(ADDR_BIST_RESULT, value);
            end
            probe_reset();
          end else if (kind == PROBE_WRITE) begin
            if (request_at + start_cut * period_ns < $realtime) fail("trst_n sweep: the FLAGS read ended after the cut");
            pulse_rst_n(4, request_at + start_cut * period_ns);
            read_register(address, seen, 0);
            judge_access("trst_n sweep", kind, lane, cut, access_result(kind, seen, flags, kept, written), refuse, seen,
                         flags, kept, written);
          end else begin
            pulse_rst_n(4);
            judge_access("trst_n sweep", kind, lane, cut, access_result(kind, value, flags, kept, written), refuse,
                         value, flags, kept, written);
          end
          outcome = taken ? "taken" : "discarded";
          access = (kind_index == 2) ? "SPECTRUM read" : probe_name(kind, lane);
          note($sformatf("trst_n sweep: %s with trst_n at offset %0d, request %s", access, cut, outcome));
          if (taken) model.macros_overwritten();
          wait_until_ready("trst_n sweep");
        end
      end
    endtask

    task automatic run_bist_trst();
      logic [3:0] captured;
      check_identifiers();
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("trst_n");
      if (!calibrated) return;
      trst_sweep();
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("trst_n and BIST");
      check_identifiers();
    endtask

    // A skew table write whose last bit comes at offset 0 is taken at edge
    // E0 + take_delay. rst_n falling at offset take_delay takes effect at the
    // edge after that one, so the write reaches the table. One offset earlier
    // the reset takes effect at the edge that takes the write, which is
    // lost, and two offsets earlier the write is not taken at all. `lead`
    // counts the edges from the take to the edge at which the reset acts.
    task automatic reset_table_probe(input int lane, input int cut, input int lead);
      int words[$];
      int seen;
      int column = random_range(0, COLUMNS - 1);
      int address = table_address(lane, column);
      int kept = table_word();
      int written = table_word(kept);
      realtime request_at;
      realtime fall_at;
      realtime acting_edge;
      bit seen_at_edge = 0;
      string outcome = "dropped";
      write_register(address, kept);
      words.push_back(written);
      request_at = probe_time(probe_lead);
      fall_at = fall_time(request_at, cut);
      acting_edge = fall_at + 0.3 * period_ns;
      status_change_times.delete();
      fork
        spi_write(address, words, 0, request_at - 39.5 * spi_period_ns, 0);
        pulse_rst_n(4, fall_at);
      join
      model.write_before_reset(spi_rise_cycle, address, written, lead);

      // The whole domain, the status pins included, sees the reset at the
      // first edge after the fall, where READY falls.
      foreach (status_change_times[i]) begin
        if (status_change_times[i] >= fall_at && status_change_times[i] < acting_edge - 0.01) begin
          fail($sformatf("status pins changed %0.2f ns after rst_n fell, before the next clk edge",
                         status_change_times[i] - fall_at));
        end
        if (status_change_times[i] >= acting_edge - 0.01 && status_change_times[i] <= acting_edge + 8.0) seen_at_edge = 1;
      end
      if (!seen_at_edge) fail("status pins did not change within 8 ns of the edge at which rst_n acts");
      wait_until_ready("table write before rst_n");
      read_register(address, seen);
      if (seen == written) outcome = "written";
      else if (seen != kept) outcome = "neither";
      note($sformatf("table write taken %0d edges before rst_n acts: lane %0d column %0d %s", lead, lane, column, outcome));
      read_register(ADDR_FLAGS, seen);
    endtask

    task automatic run_reset_table();
      logic [3:0] captured;
      check_identifiers();
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("table write before rst_n");
      if (!calibrated) return;
      for (int lane = 0; lane < 2; lane++) begin
        for (int cut = take_delay - 2; cut <= take_delay + 1; cut++) reset_table_probe(lane, cut, cut - take_delay + 1);
      end
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      read_counters("table writes before rst_n");
      check_identifiers();
    endtask

    // A frame swap and a running BIST

    // A swap requested while a BIST holds the macros waits until the run
    // ends, since its drain and clear would meet the march. The request
    // comes from COMMAND.SWAP or from the frame timer. With the calibrated
    // offsets BIST_BUSY falls at edge E0 + s - 1 + d + 10,251, so a TAP
    // capture and a BIST_RESULT read can be aimed at the cycles around it.
    localparam int SWAP_FRAME_LEN = 1500;

    // BIST_RESULT of the cycle `after` edges from the one at which BIST_BUSY
    // falls: the run before it, PASS from it and DONE one edge later
    function automatic int result_near_end(int after);
      if (after < 0) return 'h8000;
      if (after == 0) return 'h2000;
      return 'h6000;
    endfunction

    function automatic string end_cycle_name(int after);
      if (after < 0) return "in the last cycle of the run";
      if (after == 0) return "in the first cycle after the run";
      return "in the second cycle after the run";
    endfunction

    // an MBIST capture whose rising tck edge in Capture-DR comes at `at`
    task automatic mbist_capture_at(input realtime at, output logic [63:0] out);
      tap_dr(64'h0, MBIST_WIDTH, out, 0, 0, at - 2.5 * tck_period_ns);
    endtask

    task automatic swap_across_bist(input bit by_timer, input longint timer_from);
      string what = by_timer ? "frame timer in a BIST" : "SWAP in a BIST";
      int value;
      int words[$];
      logic [63:0] out;
      logic [23:0] expected;
      realtime request_at;
      longint first_edge;
      longint fall_edge;
      longint shown;
      int fall_offset = busy_from - 1 + take_delay + BIST_BUSY_CYCLES;
      int capture_after = by_timer ? 1 : 0;
      int read_after = by_timer ? 0 : -1;
      int swaps_before = swaps_seen;
      int drains_before = drains_seen;
      int polls = 0;
      int drain_in_run = 0;
      int not_held = 0;
      bit was_ready = model.ready;

      // the request at offset 0, as in the probes
      request_at = probe_time(probe_lead);
      first_edge = cycle + probe_lead;
      fall_edge = first_edge + fall_offset;
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      restore_ready(was_ready);
      if (!value[4] || swaps_seen != swaps_before) begin
        fail($sformatf("%s: STATUS %04h after the BIST request, with %0d swaps since it", what, value,
                       swaps_seen - swaps_before));
        return;
      end
      if (!model.bist_accept()) fail($sformatf("%s: the model refused the BIST request", what));

      // the swap request, well inside the run
      if (by_timer) begin
        while (cycle < timer_from + SWAP_FRAME_LEN + 100) @(posedge pins.clk);
      end else begin
        longint swap_at = first_edge + random_range(500, 4800);
        while (cycle < swap_at) @(posedge pins.clk);
        write_register(ADDR_COMMAND, 1 << CMD_SWAP);
        repeat (20) @(posedge pins.clk);
      end
      read_register(ADDR_FRAME_COUNT, value, 0);
      if (value != 0) fail($sformatf("%s: FRAME_COUNT reads %0d while the BIST runs", what, value));

      // held, with no drain, until the run ends
      while (cycle < fall_edge - 1000) begin
        repeat (400) @(posedge pins.clk);
        read_register(ADDR_STATUS, value, 0);
        polls++;
        if (value[1]) drain_in_run++;
        if (!value[2]) not_held++;
        if (!value[4]) begin
          fail($sformatf("%s: BIST_BUSY read 0 %0d cycles before the end of the run", what, fall_edge - cycle));
          break;
        end
      end
      if (drain_in_run > 0) begin
        fail($sformatf("%s: DRAIN_BUSY read 1 in %0d of %0d STATUS reads while BIST_BUSY was 1", what, drain_in_run, polls));
      end
      if (not_held > 0) begin
        fail($sformatf("%s: SWAP_PENDING read 0 in %0d of %0d STATUS reads while BIST_BUSY was 1", what, not_held, polls));
      end
      if (swaps_seen != swaps_before) begin
        fail($sformatf("%s: status[1] rose at edge %0d, %0d cycles before BIST_BUSY fell", what,
                       swap_edge[swaps_before], fall_edge - swap_edge[swaps_before]));
      end

      // DONE rises one edge after BUSY falls and PASS loads
      fork
        mbist_capture_at(request_at + (fall_offset + capture_after) * period_ns, out);
        timed_access(PROBE_READ, ADDR_BIST_RESULT, 0,
                     request_at + (busy_from + BIST_BUSY_CYCLES + read_after) * period_ns, value);
      join
      expected = chip_model::mbist_value(result_near_end(capture_after), 0);
      if (!mbist_is(out, expected)) begin
        fail($sformatf("%s: MBIST register captured %0h %s, expected %0h", what, out[MBIST_WIDTH-1:0],
                       end_cycle_name(capture_after), expected[MBIST_WIDTH-1:0]));
      end
      if (value != result_near_end(read_after)) begin
        fail($sformatf("%s: BIST_RESULT read %04h %s, expected %04h", what, value, end_cycle_name(read_after),
                       result_near_end(read_after)));
      end

      // the run ended by itself, and the held swap follows it
      model.bist_finished();
      read_register(ADDR_STATUS, value);
      read_register(ADDR_BIST_RESULT, value);
      if (WIDE_PART) read_register(ADDR_BIST_RESULT_HI, value);
      wait_swap(swaps_before, what, 200);
      if (swaps_seen > swaps_before && swap_edge[swaps_before] >= fall_edge) begin
        shown = swap_edge[swaps_before];
        if (shown > fall_edge + held_window) begin
          fail($sformatf("%s: the held swap showed %0d edges after BIST_BUSY fell", what, shown - fall_edge));
        end else begin
          note($sformatf("%s: the held swap shows at status[1] %0d edges after BIST_BUSY falls", what, shown - fall_edge));
        end
      end

      // every macro at 0, the spectrum store through every word, the
      // histogram buffers through the drain and the tables in part
      read_spectrum(0, COLUMNS);
      wait_drain(drains_before, what);
      if (drains_seen > drains_before) begin
        note($sformatf("%s: the drain after the run took %0d cycles", what,
                       drain_end_edge[drains_before] - swap_edge[swaps_before]));
      end
      for (int lane = 0; lane < 2; lane++) spi_read(table_address(lane, random_range(0, COLUMNS - 8)), 8, words);

      // the timer stopped and every swap still held drained
      if (by_timer) begin
        write_register(ADDR_FRAME_LEN_LO, 0);
        repeat (20) @(posedge pins.clk);
        for (int i = 0; i < 3 * DRAIN_LIMIT && (seen_drain || seen_pending); i++) @(posedge pins.clk);
        if (seen_drain || seen_pending) fail($sformatf("%s: swaps went on after FRAME_LEN was set to 0", what));
      end
      read_register(ADDR_FRAME_COUNT, value);
      read_register(ADDR_SPECTRUM_FRAME, value);
    endtask

    task automatic run_bist_swap();
      logic [3:0] captured;
      longint timer_from;
      check_identifiers();

      // events at both lanes' pins throughout, with both lanes disabled
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("swap");
      if (!calibrated) return;
      swap_across_bist(0, 0);

      // The frame timer is set while the clear after rst_n runs, so that
      // its first request, FRAME_LEN cycles after the reset or after the
      // write, comes after the BIST has started.
      pulse_rst_n(4);
      write_register(ADDR_FRAME_LEN_LO, SWAP_FRAME_LEN);
      timer_from = spi_rise_cycle;
      wait_until_ready("frame timer before a BIST");
      tap_ir(OP_MBIST, captured);
      swap_across_bist(1, timer_from);

      generator = GEN_OFF;
      check_identifiers();
    endtask

    // READY and events across the end of a BIST

    // The run is accepted at edge S = E0 + s - 1 + d and BIST_BUSY falls at
    // S + 10,251. The status pins load at an update edge and show the value
    // from the next edge, so from S + 4 on status[0] can only show READY of
    // the run's second cycle or later.
    localparam int READY_PIN_LAG = 4;
    localparam int EVENTS_AFTER_RUN = 400;

    task automatic run_bist_ready();
      logic [3:0] captured;
      logic [63:0] out;
      logic [23:0] expected;
      realtime request_at;
      longint first_edge;
      longint fall_edge;
      longint ref_before;
      longint edges_before;
      int value;
      int lead;
      int polls = 0;
      bit was_ready;
      check_identifiers();

      // events and reference photons at both lanes' pins throughout
      generator = GEN_FLOOD;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("ready");
      if (!calibrated) return;

      // Tracking on, one photon an epoch and no filter, so that a photon
      // that reaches the tracker moves CENTROID to its timestamp.
      write_quiet(ADDR_TRK_CTRL, 0);
      write_quiet(ADDR_TRK_CTRL, 1);
      read_counters("before the BIST");
      ref_before = counter_value[CNT_REF];

      // The request at offset 0, as in the probes. Its lead is chosen so
      // that S + 10,253 is an update edge, at which the status pins load
      // READY of the cycle after DONE rises.
      was_ready = model.ready;
      lead = probe_lead;
      if (((cycle + lead + busy_from - 1 + take_delay + BIST_BUSY_CYCLES + 2) & 1) != update_parity) lead++;
      request_at = probe_time(lead);
      first_edge = cycle + lead;
      fall_edge = first_edge + busy_from - 1 + take_delay + BIST_BUSY_CYCLES;
      model.ready_held_from = first_edge + busy_from - 1 + take_delay + READY_PIN_LAG;
      edges_before = ready_held_edges;
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      restore_ready(was_ready);
      if (!value[4] || value[0]) begin
        fail($sformatf("STATUS %04h after the BIST request, expected BIST_BUSY and no READY", value));
        return;
      end
      if (!model.bist_accept()) fail("the model refused the BIST request");

      // both lanes enabled while the run goes on
      while (cycle < first_edge + 1000) @(posedge pins.clk);
      write_register(ADDR_CTRL, 3);
      read_register(ADDR_CTRL, value);
      while (cycle < fall_edge - 2000) begin
        repeat (1500) @(posedge pins.clk);
        read_register(ADDR_STATUS, value);
        polls++;
        if (value[0]) fail($sformatf("STATUS %04h shows READY %0d cycles before the end of the run", value, fall_edge - cycle));
      end

      // The one STATUS read that sees the cycle after the edge that raises
      // DONE, at offset s + 10,252.
      timed_access(PROBE_READ, ADDR_STATUS, 0, request_at + (busy_from + BIST_BUSY_CYCLES + 1) * period_ns, value);
      if ((value & 'h13) != 0) begin
        fail($sformatf("STATUS read %04h in the second cycle after the run, expected READY, DRAIN_BUSY and BIST_BUSY at 0",
                       value));
      end
      model.bist_finished();

      // events go on after the run, then the result and the counters
      while (cycle < fall_edge + EVENTS_AFTER_RUN) @(posedge pins.clk);
      read_register(ADDR_STATUS, value);
      if (value[0]) fail($sformatf("STATUS %04h shows READY %0d cycles after the run", value, cycle - fall_edge));
      read_register(ADDR_BIST_RESULT, value);
      if (WIDE_PART) read_register(ADDR_BIST_RESULT_HI, value);
      tap_dr(64'h0, MBIST_WIDTH, out);
      expected = chip_model::mbist_value('h6000, 0);
      if (!mbist_is(out, expected)) begin
        fail($sformatf("MBIST register captured %0h after the run, expected %0h", out[MBIST_WIDTH-1:0],
                       expected[MBIST_WIDTH-1:0]));
      end
      read_counters("after the BIST, lanes enabled");
      if (counter_value[CNT_REF] != ref_before) begin
        fail($sformatf("CNT_REF reads %0d after the BIST and %0d before it, so a reference photon was counted while READY was 0",
                       counter_value[CNT_REF], ref_before));
      end
      read_register(ADDR_CENTROID, value);
      if (value != 0) fail($sformatf("CENTROID reads %0d after the BIST, so a reference photon reached the tracker", value));
      note($sformatf("status[0] checked at %0d edges of the run and after it, STATUS read %0d times in the run",
                     ready_held_edges - edges_before, polls));

      // the reset that must follow, and then the lanes count again
      soft_reset();
      wait_until_ready("reset after the BIST");
      read_counters("after the reset");
      if (counter_value[CNT_REF] != 0) fail($sformatf("CNT_REF reads %0d after the reset", counter_value[CNT_REF]));
      read_register(ADDR_CTRL, value);
      write_quiet(ADDR_CTRL, 3);
      repeat (300) @(posedge pins.clk);
      read_counters("lanes enabled after the reset");
      if (counter_value[CNT_REF] == 0) fail("no reference photon counted once READY showed after the reset");

      generator = GEN_OFF;
      check_identifiers();
    endtask

    // A second BIST request at the end of a run

    // Each aim is a BIST of its own, from a reset, with its first request at
    // offset 0 and so accepted at S. The second Update-DR comes `after`
    // whole periods later at the same phase, so it crosses in the same
    // number of edges and is taken at S + after. A BIST_RESULT read at
    // offset s + after sees the cycle that follows that edge: BUSY up to
    // S + 10,250, PASS from S + 10,251, DONE from S + 10,252, and REFUSED
    // from the edge that takes the request. The aims S + 10,250 to
    // S + 10,256 hold the run's last cycle, the cycle between BUSY and DONE
    // and the first cycles of DONE, so a take delay off by one edge still
    // leaves the cycle in which READY could rise inside the sweep.
    localparam int SECOND_FIRST = BIST_BUSY_CYCLES - 1;
    localparam int SECOND_LAST = BIST_BUSY_CYCLES + 5;

    function automatic int second_result(int after);
      return result_near_end(after - BIST_BUSY_CYCLES) | (1 << 12);
    endfunction

    task automatic second_request(input int after);
      string what = $sformatf("second request at S + %0d", after);
      logic [63:0] out;
      logic [23:0] expected;
      realtime request_at;
      longint first_edge;
      int value;
      bit was_ready = model.ready;

      request_at = probe_time(probe_lead);
      first_edge = cycle + probe_lead;
      model.ready_held_from = first_edge + busy_from - 1 + take_delay + READY_PIN_LAG;
      model.bist_unsure = 1;
      bist_request_at(request_at);
      repeat (20) @(posedge pins.clk);
      read_register(ADDR_STATUS, value, 0);
      restore_ready(was_ready);
      if (!value[4]) begin
        fail($sformatf("%s: STATUS %04h after the first request, expected BIST_BUSY", what, value));
        return;
      end
      if (!model.bist_accept()) fail($sformatf("%s: the model refused the first request", what));

      fork
        bist_request_at(request_at + after * period_ns);
        timed_access(PROBE_READ, ADDR_BIST_RESULT, 0, request_at + (busy_from + after) * period_ns, value);
      join
      if (after <= BIST_BUSY_CYCLES) begin
        if (model.bist_accept()) fail($sformatf("%s: the model took the request during the run", what));
        model.bist_finished();
      end else begin
        model.bist_finished();
        if (model.bist_accept()) fail($sformatf("%s: the model took the request after the run", what));
      end
      if (value != second_result(after)) begin
        fail($sformatf("%s: BIST_RESULT read %04h in the cycle after the edge that takes it, expected %04h", what, value,
                       second_result(after)));
      end else begin
        note($sformatf("%s: BIST_RESULT read %04h in the cycle after the edge that takes it", what, value));
      end

      // refused, and no second run
      repeat (100) @(posedge pins.clk);
      read_register(ADDR_STATUS, value);
      if (value[4]) fail($sformatf("%s: STATUS %04h shows BIST_BUSY, so a second run started", what, value));
      tap_dr(64'h0, MBIST_WIDTH, out);
      expected = chip_model::mbist_value('h7000, 0);
      if (!mbist_is(out, expected)) begin
        fail($sformatf("%s: MBIST register captured %0h, expected %0h (DONE, PASS, REFUSED)", what,
                       out[MBIST_WIDTH-1:0], expected[MBIST_WIDTH-1:0]));
      end
      read_register(ADDR_BIST_RESULT, value);
      if (WIDE_PART) read_register(ADDR_BIST_RESULT_HI, value);
      read_register(ADDR_STATUS, value);
      if (value[4]) fail($sformatf("%s: STATUS %04h shows BIST_BUSY after the capture", what, value));
    endtask

    task automatic run_bist_second();
      logic [3:0] captured;
      check_identifiers();

      // events at both lanes' pins throughout, with both lanes disabled
      generator = GEN_UNIFORM;
      tap_ir(OP_MBIST, captured);
      calibrate_bist("second request");
      if (!calibrated) return;
      for (int after = SECOND_FIRST; after <= SECOND_LAST; after++) begin
        second_request(after);
        probe_reset();
        wait_until_ready("reset after a second request");
      end

      generator = GEN_OFF;
      check_identifiers();
    endtask

    function new(virtual sundial_pins chip_pins);
      pins = chip_pins;
    endfunction

    // the status monitor and the event driver run beside every test
    task automatic start_monitors();
      fork
        edge_loop();
      join_none
      if (result_probed) begin
        fork
          result_monitor();
        join_none
      end
    endtask

    // Puts the testbench back as a run finds it, for the next run of a list.
    task automatic next_run();
      generator = GEN_OFF;
      pause = 0;
      rate_percent = 100;
      gated_percent = 0;
      one_bank = 0;
      lane1_may_lose = 0;
      pins_to_model = 1;
      columns.delete();
      avoid_banks = 0;
      count_offered = 0;
      exact_counters = 1;
      follow_model = 1;
      status_sync = 0;
      script = 0;
      for (int i = 0; i < 33; i++) edge_setting[i] = 16 * i;
      for (int b = 0; b < 32; b++) weight_setting[b] = 0;
      repeat (20) @(posedge pins.clk);
      tap_state = TAP_RESET;
      model = new();
    endtask

    task automatic run();
      string names[$];
      int mismatches = 0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
      if (!$value$plusargs("spi_period_ns=%f", spi_period_ns)) spi_period_ns = 40.1;
      if (!$value$plusargs("tck_period_ns=%f", tck_period_ns)) tck_period_ns = 50.3;
      drive_delay_ns = period_ns * 0.25;
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("max_failures=%d", max_failures));
      void'($value$plusargs("stuck_macro=%d", stuck_macro));
      if (stuck_macro >= MACROS) fail($sformatf("+stuck_macro=%0d, but the part has %0d macros", stuck_macro, MACROS));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      repeat (4) void'(random32());
      model = new();
      model.log_prefix = test_name;
      for (int i = 0; i < 33; i++) edge_setting[i] = 16 * i;
      for (int b = 0; b < 32; b++) weight_setting[b] = 0;
      note($sformatf("seed %0d, clk %0.2f ns, spi_sclk %0.2f ns, tck %0.2f ns", seed, period_ns, spi_period_ns,
                     tck_period_ns));
      start_monitors();

      // +test=a,b runs a and then b, each from a reset of both domains
      names = test_list(test_name);
      foreach (names[i]) begin
        if (i > 0) next_run();
        test_name = names[i];
        model.log_prefix = test_name;
        start_chip();

        case (test_name)
          "workload": run_workload();
          "onebank": run_onebank();
          "samebin": run_samebin();
          "resets": run_resets();
          "host": run_host();
          "frames": run_frames();
          "tracker": run_tracker();
          "masks": run_masks();
          "tap": run_tap();
          "idle": run_idle();
          "partial": run_partial();
          "bist_table": run_bist_table();
          "bist_spectrum": run_bist_spectrum();
          "bist_lane": run_bist_lane();
          "bist_trst": run_bist_trst();
          "reset_table": run_reset_table();
          "bist_swap": run_bist_swap();
          "bist_ready": run_bist_ready();
          "bist_second": run_bist_second();
          default: fail($sformatf("no run named %s", test_name));
        endcase

        repeat (10) @(posedge pins.clk);
        if (model.skipped_columns > 0) begin
          note($sformatf("%0d spectrum words could not be known exactly", model.skipped_columns));
        end
        mismatches += model.errors;
      end

      if (result_probed) note($sformatf("DONE rises seen at the clk edge: %0d, beside another change: %0d", result_ends,
                                        result_clashes));
      else note("no probe of the MBIST result in this build, so DONE is judged by the bist_swap run alone");

      if (failures == 0 && mismatches == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %s: %0d failures, %0d model mismatches", test_name, failures, mismatches);
        $fatal(1, "BENCH FAIL");
      end
    endtask

  endclass

endpackage
