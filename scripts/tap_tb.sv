`timescale 1ns/1ps
// Boundary scan (+test=boundary) and memory BIST (+test=mbist) through the TAP of the chip netlist
`ifndef SUNDIAL_COLUMNS
`define SUNDIAL_COLUMNS 256
`endif
module tap_tb;

  localparam int SHIFT_BITS = 64;
  localparam int COLUMN_BITS = $clog2(`SUNDIAL_COLUMNS);
  localparam int BANKS = `SUNDIAL_COLUMNS / 64;
  localparam int MACRO_COUNT = 2 * BANKS + 2 + `SUNDIAL_COLUMNS / 256;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       ev0_valid = 1'b0;
  logic       ev0_ref = 1'b0;
  logic [COLUMN_BITS-1:0] ev0_col = '0;
  logic [9:0] ev0_ts = 10'h000;
  logic       ev1_valid = 1'b0;
  logic       ev1_ref = 1'b0;
  logic [COLUMN_BITS-1:0] ev1_col = '0;
  logic [9:0] ev1_ts = 10'h000;
  wire        spi_miso;
  wire        tdo;
  wire  [3:0] status;

  sundial_chip dut (
    .clk       (clk),
    .ev0_valid (ev0_valid),
    .ev0_ref   (ev0_ref),
    .ev0_col   (ev0_col),
    .ev0_ts    (ev0_ts),
    .ev1_valid (ev1_valid),
    .ev1_ref   (ev1_ref),
    .ev1_col   (ev1_col),
    .ev1_ts    (ev1_ts),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .status    (status)
  );

  // opcodes, IDCODE and the boundary register in its order, read from the BSDL
  `include "bsdl.svh"

  initial begin
    if (BOUNDARY_BITS > SHIFT_BITS || MBIST_BITS > SHIFT_BITS) $fatal(1, "registers longer than %0d bits", SHIFT_BITS);
  end

  // The core clock can be stopped at either level for the clock pin's observe cell.
  bit clock_running = 1'b1;

  always begin
    #5;
    if (clock_running) clk = ~clk;
  end

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("mismatch: %s", text);
  endfunction

  function automatic void note(string text);
    $display("%9.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // TAP access, tms and tdi set after the falling edge and tdo read before the rising one
  task automatic tap_cycle(input bit mode, input bit data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF_NS);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_move(input bit mode);
    logic ignored;
    tap_cycle(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle through Shift and Update back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input logic [SHIFT_BITS-1:0] data_in, input int width,
                           output logic [SHIFT_BITS-1:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      logic bit_out;
      tap_cycle(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [INSTRUCTION_BITS-1:0] opcode, input string name);
    logic [SHIFT_BITS-1:0] captured;
    tap_shift(1'b1, SHIFT_BITS'(opcode), INSTRUCTION_BITS, captured);
    if (captured[INSTRUCTION_BITS-1:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b loading %s", captured[INSTRUCTION_BITS-1:0], name));
    end
  endtask

  // cells that differ, by pin
  function automatic string differing(logic [BOUNDARY_BITS-1:0] seen, logic [BOUNDARY_BITS-1:0] expected);
    string text = "";
    for (int bit_index = 0; bit_index < BOUNDARY_BITS; bit_index++) begin
      if (seen[bit_index] !== expected[bit_index]) text = {text, " ", CELL_PINS[bit_index]};
    end
    return text;
  endfunction

  task automatic expect_core(input logic [BOUNDARY_BITS-1:0] expected, input string what);
    logic [BOUNDARY_BITS-1:0] taken;
    repeat (3) @(posedge clk);
    #1;
    taken = core_vector() & INPUT_CELLS;
    if (taken !== (expected & INPUT_CELLS)) begin
      fail($sformatf("%s: the core took %h, expected %h, differing at%s", what, taken, expected & INPUT_CELLS,
                     differing(taken, expected & INPUT_CELLS)));
    end
  endtask

  function automatic logic [BOUNDARY_BITS-1:0] random_vector();
    return BOUNDARY_BITS'({$urandom(), $urandom()});
  endfunction

  task automatic start_chip();
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
  endtask

  task automatic test_boundary();
    logic [SHIFT_BITS-1:0] out;
    logic [BOUNDARY_BITS-1:0] preload;
    logic [BOUNDARY_BITS-1:0] pins_now;

    // IDCODE after reset, with tdo released outside the shift states
    tap_shift(1'b0, '0, 32, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after reset", out[31:0]));
    if (tdo !== 1'bz) fail($sformatf("tdo is %b in Run-Test/Idle", tdo));
    load_instruction(OP_IDCODE, "IDCODE");
    tap_shift(1'b0, '0, 32, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after loading it", out[31:0]));
    note($sformatf("IDCODE %08h after Test-Logic-Reset and under opcode %b", out[31:0], OP_IDCODE));

    // BYPASS under each of its opcodes, one bit of delay after a captured 0
    foreach (OP_BYPASS[code]) begin
      logic [31:0] pattern = $urandom();
      load_instruction(OP_BYPASS[code], $sformatf("BYPASS %b", OP_BYPASS[code]));
      tap_shift(1'b0, SHIFT_BITS'(pattern), 33, out);
      if (out[32:0] !== {pattern, 1'b0}) begin
        fail($sformatf("BYPASS %b returned %09h for %08h", OP_BYPASS[code], out[32:0], pattern));
      end
    end
    note($sformatf("BYPASS one bit long under all %0d opcodes", BYPASS_CODES));

    // SAMPLE captures the pins with the clock stopped low, then high
    load_instruction(OP_SAMPLE, "SAMPLE");
    for (int level = 0; level < 2; level++) begin
      clock_running = 1'b0;
      #10;
      clk = level[0];
      drive_pins(random_vector());
      pins_now = pin_vector();
      tap_shift(1'b0, SHIFT_BITS'(random_vector()), BOUNDARY_BITS, out);
      if (out[BOUNDARY_BITS-1:0] !== pins_now) begin
        fail($sformatf("SAMPLE captured %h, pins %h, differing at%s", out[BOUNDARY_BITS-1:0], pins_now,
                       differing(out[BOUNDARY_BITS-1:0], pins_now)));
      end
      clock_running = 1'b1;
      expect_core(pins_now, "SAMPLE");
      note($sformatf("SAMPLE %b captured %h with clk held at %0d", OP_SAMPLE, out[BOUNDARY_BITS-1:0], level));
    end

    // PRELOAD the safe values, the other cells at random
    load_instruction(OP_PRELOAD, "PRELOAD");
    preload = (random_vector() & ~SAFE_CELLS) | (SAFE_VALUES & SAFE_CELLS);
    tap_shift(1'b0, SHIFT_BITS'(preload), BOUNDARY_BITS, out);

    // under EXTEST the core takes the update stage while Capture-DR still reads the pins
    load_instruction(OP_EXTEST, "EXTEST");
    expect_core(preload, "EXTEST after preload");
    note($sformatf("PRELOAD %b of %h, taken by the core under EXTEST %b", OP_PRELOAD, preload, OP_EXTEST));
    for (int round = 0; round < 4; round++) begin
      logic [BOUNDARY_BITS-1:0] next = random_vector();
      drive_pins(round == 0 ? {BOUNDARY_BITS{1'b0}} : round == 1 ? {BOUNDARY_BITS{1'b1}} : random_vector());
      pins_now = pin_vector();
      tap_shift(1'b0, SHIFT_BITS'(next), BOUNDARY_BITS, out);
      if ((out[BOUNDARY_BITS-1:0] & INPUT_CELLS) !== (pins_now & INPUT_CELLS)) begin
        fail($sformatf("EXTEST captured %h, pins %h, differing at%s", out[BOUNDARY_BITS-1:0] & INPUT_CELLS,
                       pins_now & INPUT_CELLS, differing(out[BOUNDARY_BITS-1:0] & INPUT_CELLS, pins_now & INPUT_CELLS)));
      end
      expect_core(next, $sformatf("EXTEST round %0d", round));
      note($sformatf("EXTEST captured %h from the pins, core takes %h", out[BOUNDARY_BITS-1:0] & INPUT_CELLS,
                     next & INPUT_CELLS));
    end

    // back to IDCODE, with the cells transparent again
    load_instruction(OP_IDCODE, "IDCODE after EXTEST");
    drive_pins(random_vector());
    expect_core(pin_vector(), "after EXTEST");
    tap_reset();
    drive_pins(random_vector());
    expect_core(pin_vector(), "after Test-Logic-Reset");
    note("cells transparent under IDCODE and after Test-Logic-Reset");

    if (failures == 0) begin
      $display("PASS boundary scan: IDCODE %08h, BYPASS under %0d opcodes, SAMPLE/PRELOAD and EXTEST over %0d cells",
               IDCODE, BYPASS_CODES, BOUNDARY_BITS);
    end
  endtask

  // failing-macro bits of the MBIST register
  // fail bit k of the MBIST register
  function automatic string macro_name(int index);
    if (index < 2 * BANKS) return $sformatf("bank %0d buffer %0d", index / 2, index % 2);
    if (index < 2 * BANKS + 2) return $sformatf("skew table %0d", index - 2 * BANKS);
    if (`SUNDIAL_COLUMNS == 256) return "spectrum store";
    return $sformatf("spectrum macro %0d", index - 2 * BANKS - 2);
  endfunction

  string failing_macros = "";

  task automatic test_mbist();
    // status bits at the top of the register: BUSY, DONE, PASS, REFUSED
    localparam int BUSY = MBIST_BITS - 1;
    localparam int DONE = MBIST_BITS - 2;
    localparam int PASSED = MBIST_BITS - 3;
    localparam int REFUSED = MBIST_BITS - 4;
    localparam logic [MBIST_BITS-1:0] CLEAN = (MBIST_BITS'(1) << DONE) | (MBIST_BITS'(1) << PASSED);
    logic [SHIFT_BITS-1:0] out;
    logic [MBIST_BITS-1:0] result;
    int cycles = 0;
    int limit = 30000;

    while (status[0] !== 1'b1 && cycles < 3000) begin
      @(posedge clk);
      cycles++;
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("READY not seen %0d cycles after reset", cycles));
      return;
    end

    note($sformatf("READY after %0d cycles", cycles));
    load_instruction(OP_MBIST, "MBIST");
    tap_shift(1'b0, SHIFT_BITS'(1), MBIST_BITS, out);
    if (out[MBIST_BITS-1:0] !== '0) fail($sformatf("BIST register %h before the first run", out[MBIST_BITS-1:0]));
    cycles = 0;
    tap_shift(1'b0, '0, MBIST_BITS, out);
    if (out[BUSY] !== 1'b1) fail($sformatf("BIST register %h just after the request, BUSY expected", out[MBIST_BITS-1:0]));
    note($sformatf("MBIST %b requested, register %h", OP_MBIST, out[MBIST_BITS-1:0]));

    while (out[DONE] !== 1'b1 && cycles < limit) begin
      repeat (500) @(posedge clk);
      cycles += 500;
      tap_shift(1'b0, '0, MBIST_BITS, out);
    end
    result = out[MBIST_BITS-1:0];
    note($sformatf("MBIST register %h after %0d cycles", result, cycles));
    if (result[DONE] !== 1'b1) begin
      fail($sformatf("no DONE in %0d cycles, register %h", cycles, result));
    end else if (result !== CLEAN) begin
      fail($sformatf("BIST register %h: PASS %b, REFUSED %b, failing macros %b", result, result[PASSED], result[REFUSED],
                     result[MACRO_COUNT-1:0]));
      for (int macro = 0; macro < MACRO_COUNT; macro++) begin
        if (result[macro] !== 1'b0) begin
          failing_macros = {failing_macros, failing_macros == "" ? "" : ", ", macro_name(macro)};
          $display("failing macro: %s (bit %0d is %b)", macro_name(macro), macro, result[macro]);
        end
      end
    end else begin
      $display("PASS memory BIST: register %h (DONE, PASS, none of the %0d macros failing) within %0d cycles", result,
               MACRO_COUNT, cycles);
    end
  endtask

  string test_name = "boundary";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_chip();
    case (test_name)
      "boundary": test_boundary();
      "mbist": test_mbist();
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (failures == 0) $finish;
    $display("FAIL %s: %0d mismatches%s", test_name == "mbist" ? "memory BIST" : "boundary scan", failures,
             failing_macros == "" ? "" : {", failing ", failing_macros});
    $fatal(1, "TAP test");
  end

  initial begin
    #5ms;
    $display("FAIL %s: watchdog", test_name);
    $fatal(1, "watchdog");
  end

endmodule
