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
  localparam logic [31:0] IDCODE = 32'h15D47001;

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

  // longest scan chain that the testbench can find, and bits compared after it
  localparam int SCAN_LONGEST = 4096;
  localparam int SCAN_COMPARED = 256;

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
    function automatic void fail(string text);
      failures++;
      $display("BENCH FAIL %s: %s", test_name, text);
      if (failures > 20) $fatal(1, "BENCH FAIL %s: too many failures", test_name);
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

    function automatic bit update_edge(longint edge_number);
      return phase_known && ((edge_number & 1) == update_parity);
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
        if (follow_model) model.drain_done();
      end else if (value[1] === 1'b1 && seen_drain && seen_pending && value[2] === 1'b0) begin
        // a held swap taken between two update edges with no idle edge shown
        drains_seen++;
        swaps_seen++;
        drain_end_edge.push_back(u);
        drain_end_time.push_back(prior_posedge_time);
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
    function automatic void status_changed(logic [3:0] value);
      if (verbose) note($sformatf("status %b at edge %0d", value, cycle));
      if (monitor_on && phase_known && !pins.test_mode) begin
        if (!update_edge(cycle)) begin
          fail($sformatf("status changed to %b after edge %0d, which is not an update edge", value, cycle));
        end else if ($realtime - posedge_time > 8.0) begin
          fail($sformatf("status changed %0.2f ns after its update edge", $realtime - posedge_time));
        end
      end
    endfunction

    // event generator settings

    int      generator = GEN_OFF;
    int      rate_percent = 100;
    int      gated_percent = 0;
    int      one_bank = 0;
    bit      lane1_may_lose = 0;
    bit      pause = 0;
    bit      pins_to_model = 1;
    int      columns[$];
    int      avoid_bank = -1;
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
        else column = random_range(0, 255);
        if (avoid_bank < 0 || capture < avoid_from || capture > avoid_to || (column >> 6) != avoid_bank) begin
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
      e.column = random_range(0, 255);
      e.ts = random_range(0, 1023);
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
          default: ;
        endcase
      end

      pins.ev0_valid = e[0].valid;
      pins.ev0_ref = e[0].valid & e[0].is_ref;
      pins.ev1_valid = e[1].valid;
      pins.ev1_ref = e[1].valid & e[1].is_ref;
      if (e[0].valid) begin
        pins.ev0_col = e[0].column[7:0];
        pins.ev0_ts = e[0].ts[9:0];
      end
      if (e[1].valid) begin
        pins.ev1_col = e[1].column[7:0];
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

    task automatic spi_begin();
      wait (!spi_active);
      spi_active = 1;
      #(random_real(spi_period_ns));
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
    task automatic spi_write(input int address, input int words[$], input int extra_bits = 0);
      spi_begin();
      spi_shift('h02, 8, 1);
      spi_shift(address, 16, 1);
      foreach (words[i]) begin
        spi_shift(words[i], 16, 1);
        if (pins.rst_n === 1'b1) model.write(spi_rise_cycle, (address + i) & 'hFFFF, words[i]);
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
    task automatic spi_read(input int address, input int count, output int words[$], input bit compare = 1);
      bit in_bit;
      int word;
      int expected;
      int care;
      words.delete();
      spi_begin();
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
    logic [47:0] spectrum_word[256];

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

    task automatic tap_begin();
      wait (!tap_active);
      tap_active = 1;
      #(random_real(tck_period_ns));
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
                          input int stop_after = 0, input bit end_in_update = 0);
      bit bit_out;
      data_out = '0;
      tap_begin();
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
    function automatic logic [40:0] boundary_vector(lane_event_t e0, bit clock_level, lane_event_t e1);
      logic [40:0] v;
      v[0] = e0.valid;
      v[1] = e0.is_ref;
      for (int i = 0; i < 8; i++) v[2 + i] = e0.column[i];
      for (int i = 0; i < 10; i++) v[10 + i] = e0.ts[i];
      v[20] = clock_level;
      v[21] = e1.valid;
      v[22] = e1.is_ref;
      for (int i = 0; i < 8; i++) v[23 + i] = e1.column[i];
      for (int i = 0; i < 10; i++) v[31 + i] = e1.ts[i];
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
      logic [40:0] pattern;
      logic [40:0] seen;
      pattern = {9'(random32()), random32()};
      pattern[1:0] = 2'b01;
      pattern[40:39] = 2'b10;
      tap_begin();
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < 41; i++) tap_step(i == 40, pattern[i], bit_out);
      tap_step(0, 0, bit_out);
      tap_step(1, 0, bit_out);
      tap_step(0, 0, bit_out);
      for (int i = 0; i < 41; i++) begin
        tap_step(i == 40, ~pattern[i], bit_out);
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

    task automatic pulse_rst_n(input int length);
      #(random_real(period_ns));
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
      for (int bank = 0; bank < 4; bank++) begin
        int first = bank * 64 + random_range(0, 64 - count);
        for (int c = first; c < first + count; c++) columns.push_back(c);
      end
    endfunction

    function automatic void all_columns();
      columns.delete();
      for (int c = 0; c < 256; c++) columns.push_back(c);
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
            if (first >= 0) spi_write(ADDR_SKEW0 + 256 * lane + first, words);
            first = sorted[i];
            words.delete();
            words.push_back(random_skew(span));
          end
        end
        if (first >= 0) spi_write(ADDR_SKEW0 + 256 * lane + first, words);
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
        e.column = random_range(0, 255);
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
      read_spectrum(0, 256);
      swap_and_drain("last frame");
      read_spectrum(0, 256);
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
      first_bank = random_range(0, 3);
      for (int k = 0; k < 4; k++) begin
        one_bank = (first_bank + k) % 4;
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

      // both frames, with the gate over all 32 bins and no tail
      wait_drain(drains_before, "frame before the full-queue swap");
      for (int frame = 0; frame < 2; frame++) begin
        if (frame == 1) swap_and_drain("frame after the full-queue swap");
        read_spectrum(0, 256);
        for (int c = 0; c < 256; c++) begin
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
      for (int c = 128; c < 144; c++) columns.push_back(c);
      load_skew(10);
      wait_drain(0, "first drain");
      write_quiet(ADDR_CTRL, 3);

      // alternating bins of one word on lane 0, one bin every cycle on lane 1
      script_column[0] = 64;
      script_bin[0] = 2 * random_range(0, 15);
      script_column[1] = 130;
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
      script_column[2] = 132;
      script_bin[2] = random_range(0, 31);
      script_column[3] = 132;
      script_bin[3] = (script_bin[2] + 2) % 32;
      script_start = cycle + 1;
      script = SCRIPT_TWO_WORDS;
      repeat (1000) @(posedge pins.clk);

      // saturation: more than 65,535 hits on a low half in the gate and on the
      // top tail bin, a high half
      script_column[6] = 76;
      script_bin[6] = 2 * random_range(0, 7);
      script_column[7] = 140;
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
      script_column[1] = 140;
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
      int kept_skew[4];
      int kept_column[4];

      // events across READY are counted or not
      exact_counters = 0;
      columns_per_bank(16);
      load_skew(30);
      for (int i = 0; i < 4; i++) begin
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

      // the TAP is not reset by rst_n: an IDCODE shift spans a pulse
      fork
        check_idcode("IDCODE across rst_n");
        begin
          #(tck_period_ns * 10);
          pulse_rst_n(random_range(3, 10));
        end
      join
      for (int i = 0; i < 4; i++) expect_register(ADDR_SKEW0 + kept_column[i], kept_skew[i], "skew kept by resets");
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

      // Test-Logic-Reset by tms right after a BIST request keeps the request
      write_quiet(ADDR_CTRL, 0);
      generator = GEN_OFF;
      repeat (20) @(posedge pins.clk);
      tap_ir(OP_MBIST, out[3:0]);
      tap_dr(64'h1, 16, out, 0, 1);
      tap_logic_reset();
      check_bist_runs_once("BIST request kept through Test-Logic-Reset", 1);

      // trst_n right after a BIST request: it runs once or not at all
      soft_reset();
      wait_until_ready("soft reset after BIST");
      tap_ir(OP_MBIST, out[3:0]);
      tap_dr(64'h1, 16, out, 0, 1);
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
      repeat (30) begin
        read_register(ADDR_BIST_RESULT, value, 0);
        if (value[15]) busy_spells++;
      end
      if (busy_spells > 1) fail($sformatf("%s: BIST ran %0d times", what, busy_spells));
      note($sformatf("%s: BIST ran once", what));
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
      columns_per_bank(16);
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
        int near = int'((cycle - start_edge) * 256 / drain_length);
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
      for (int i = 0; i < 33; i++) edge_setting[i] = 200 + i;
      write_edges();
      write_register(ADDR_GATE_WINDOW, 'h1F10);
      write_register(ADDR_CENTROID_INIT, init);
      request_swap("tracker settings");
      probe_columns.delete();
      background_columns.delete();
      columns.delete();
      for (int bank = 0; bank < 4; bank++) begin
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
      for (int bank = 0; bank < 4; bank++) read_spectrum(bank * 64, 32);
      swap_and_drain("tracker frame 2 drain");
      for (int bank = 0; bank < 4; bank++) read_spectrum(bank * 64, 32);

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

    // One epoch of four reference photons on lane 0, all at `ts`. With a
    // mean 3 below the centroid and shift 1 the step rounds to minus infinity.
    task automatic reference_epoch(input int ts, input int expected, input string what);
      int value;
      generator = GEN_OFF;
      for (int i = 0; i < (1 << TRACKER_EPOCH_LOG2); i++) begin
        @(posedge pins.clk);
        #(drive_delay_ns + 0.5);
        pins_to_model = 0;
        pins.ev0_valid = 1'b1;
        pins.ev0_ref = 1'b1;
        pins.ev0_ts = 10'(ts);
        model.pin_event(cycle + 1, 0, 1, 1, 0, ts);
        @(posedge pins.clk);
        #(drive_delay_ns + 0.5);
        pins.ev0_valid = 1'b0;
        pins.ev0_ref = 1'b0;
        pins_to_model = 1;
      end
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
      for (int i = 0; i < (1 << TRACKER_EPOCH_LOG2); i++) begin
        @(posedge pins.clk);
        #(drive_delay_ns + 0.5);
        pins_to_model = 0;
        pins.ev0_valid = 1'b1;
        pins.ev0_ref = 1'b1;
        pins.ev0_ts = 10'(200);
        last_capture = cycle + 1;
        model.pin_event(last_capture, 0, 1, 1, 0, 200);
        @(posedge pins.clk);
        #(drive_delay_ns + 0.5);
        pins.ev0_valid = 1'b0;
        pins.ev0_ref = 1'b0;
        pins_to_model = 1;
      end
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
      random_edges(-10, 10, 18);
      random_weights(255);
      write_edges();
      write_weights();
      write_register(ADDR_GATE_WINDOW, 'h1306);
      write_register(ADDR_CENTROID_INIT, 40);
      write_register(ADDR_BANK_MASK, 'h4);
      request_swap("bank 2 masked");
      columns_per_bank(16);
      load_skew(30);
      wait_drain(0, "first drain");
      expect_register(ADDR_BANK_MASK_NOW, 'h4, "masks");

      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      gated_percent = 10;
      repeat (1000) @(posedge pins.clk);
      write_register(ADDR_BANK_MASK, 'h2);
      expect_register(ADDR_BANK_MASK, 'h2, "mask shadow");
      expect_register(ADDR_BANK_MASK_NOW, 'h4, "mask of the frame");
      repeat (1000) @(posedge pins.clk);

      // unmask bank 2 and mask bank 1 at one swap
      pause = 1;
      repeat (16) @(posedge pins.clk);
      drains_before = drains_seen;
      request_swap("bank 2 unmasked, bank 1 masked");
      s = swap_edge[swap_edge.size() - 1];
      avoid_bank = 2;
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
      avoid_bank = 1;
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
      logic [40:0] vector;
      longint binned;
      longint gate_total;
      int value;
      lane_event_t extest[4][2];
      longint update_edge_of[4];
      int extest_time;

      // events at the edges of the EXTEST window are counted or not
      exact_counters = 0;

      // IDCODE straight after reset, instruction capture, BYPASS
      check_idcode("after trst_n");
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
      pin0.column = random_range(0, 255);
      pin0.ts = random_range(0, 1023);
      pin1.valid = 0;
      pin1.is_ref = 1;
      pin1.column = random_range(0, 255);
      pin1.ts = random_range(0, 1023);
      generator = GEN_HOLD;
      @(posedge pins.clk);
      #(drive_delay_ns + 0.5);
      pins_to_model = 0;
      pins.ev0_valid = pin0.valid;
      pins.ev0_ref = pin0.is_ref;
      pins.ev0_col = pin0.column[7:0];
      pins.ev0_ts = pin0.ts[9:0];
      pins.ev1_valid = pin1.valid;
      pins.ev1_ref = pin1.is_ref;
      pins.ev1_col = pin1.column[7:0];
      pins.ev1_ts = pin1.ts[9:0];
      tap_ir(OP_SAMPLE, captured);
      core0.valid = 0;
      core0.is_ref = 0;
      core0.column = 0;
      core0.ts = 0;
      core1 = core0;
      tap_dr({23'h0, boundary_vector(core0, 0, core1)}, 41, out);
      // the clk cell is compared only when clk was not switching at the capture
      vector = boundary_vector(pin0, capture_clk, pin1);
      if (!capture_clk_clear) vector[20] = out[20];
      if (out[40:0] !== vector) begin
        fail($sformatf("SAMPLE captured %011h, pins are %011h", out[40:0], vector));
      end
      boundary_shift_through();
      tap_dr({23'h0, boundary_vector(core0, 0, core1)}, 41, out);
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
        extest[0][lane].column = 128 * lane + random_range(0, 63);
        extest[0][lane].ts = random_range(0, 1023);
        extest[1][lane] = extest[0][lane];
        extest[1][lane].column = 255 - extest[0][lane].column;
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
          write_register(ADDR_SKEW0 + 256 * lane + columns[i], skew & 'hFFF);
        end
      end
      tap_ir(OP_EXTEST, captured);
      pins_to_model = 0;
      generator = GEN_NOISE;
      write_register(ADDR_CTRL, 3);
      for (int w = 0; w < 4; w++) begin
        tap_dr({23'h0, boundary_vector(extest[w][0], 0, extest[w][1])}, 41, out);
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
        tap_dr(64'h1, 16, out);
        repeat (100) @(posedge pins.clk);
        tap_dr(64'h0, 16, out);
        if (!out[12] || out[15]) fail($sformatf("MBIST register %04h after a refused request", out[15:0]));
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
      tap_dr(64'h1, 16, out);
      repeat (12000) @(posedge pins.clk);
      tap_dr(64'h0, 16, out);
      if (out[15:0] !== 16'h6000) fail($sformatf("MBIST register %04h after a BIST, expected 6000", out[15:0]));
      model.bist_result = out[15:0];
      model.bist_ran();
      expect_register(ADDR_BIST_RESULT, 'h6000, "BIST result over SPI");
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
      tap_dr(64'h0, 16, out);
      if (out[15:0] !== 16'h0000) fail($sformatf("MBIST register %04h after a reset", out[15:0]));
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
      write_register(ADDR_BANK_MASK, 'hC);
      measure_drain("partial settings");
      all_columns();
      load_skew(50);
      write_quiet(ADDR_CTRL, 3);
      generator = GEN_UNIFORM;
      rate_percent = 50;
      repeat (2000) @(posedge pins.clk);

      // two banks masked, half rate, the fitter draining the last frame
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


    function new(virtual sundial_pins chip_pins);
      pins = chip_pins;
    endfunction

    // the status monitor and the event driver run beside every test
    task automatic start_monitors();
      fork
        edge_loop();
      join_none
    endtask

    task automatic run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
      if (!$value$plusargs("spi_period_ns=%f", spi_period_ns)) spi_period_ns = 40.1;
      if (!$value$plusargs("tck_period_ns=%f", tck_period_ns)) tck_period_ns = 50.3;
      drive_delay_ns = period_ns * 0.25;
      verbose = $test$plusargs("verbose");
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      repeat (4) void'(random32());
      model = new();
      model.log_prefix = test_name;
      for (int i = 0; i < 33; i++) edge_setting[i] = 16 * i;
      for (int b = 0; b < 32; b++) weight_setting[b] = 0;
      note($sformatf("seed %0d, clk %0.2f ns, spi_sclk %0.2f ns, tck %0.2f ns", seed, period_ns, spi_period_ns,
                     tck_period_ns));
      start_monitors();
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
        default: fail($sformatf("no run named %s", test_name));
      endcase

      repeat (10) @(posedge pins.clk);
      if (model.skipped_columns > 0) begin
        note($sformatf("%0d spectrum words could not be known exactly", model.skipped_columns));
      end
      if (failures == 0 && model.errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %s: %0d failures, %0d model mismatches", test_name, failures, model.errors);
        $fatal(1, "BENCH FAIL");
      end
    endtask

  endclass

endpackage
