`timescale 1ns/1ps
// Boundary scan (+test=boundary) and memory BIST (+test=mbist) through the TAP of the chip netlist
module tap_tb;

  localparam logic [31:0] IDCODE = 32'h15D47001;
  localparam logic [3:0]  OP_EXTEST = 4'b0000;
  localparam logic [3:0]  OP_IDCODE = 4'b0001;
  localparam logic [3:0]  OP_SAMPLE = 4'b0010;
  localparam logic [3:0]  OP_MBIST = 4'b1000;
  localparam logic [3:0]  OP_BYPASS = 4'b1111;
  localparam int          BOUNDARY_BITS = 41;
  localparam real         TCK_HALF_NS = 25.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       ev0_valid = 1'b0;
  logic       ev0_ref = 1'b0;
  logic [7:0] ev0_col = 8'h00;
  logic [9:0] ev0_ts = 10'h000;
  logic       ev1_valid = 1'b0;
  logic       ev1_ref = 1'b0;
  logic [7:0] ev1_col = 8'h00;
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
  task automatic tap_shift(input bit instruction, input logic [63:0] data_in, input int width,
                           output logic [63:0] data_out);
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

  task automatic load_instruction(input logic [3:0] opcode, input string name);
    logic [63:0] captured;
    tap_shift(1'b1, 64'(opcode), 4, captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("instruction register captured %b loading %s", captured[3:0], name));
  endtask

  // bit 0 of the boundary register is next to tdo
  function automatic logic [40:0] pin_vector(logic clock_level);
    return {ev1_ts, ev1_col, ev1_ref, ev1_valid, clock_level, ev0_ts, ev0_col, ev0_ref, ev0_valid};
  endfunction

  function automatic logic [39:0] data_bits(logic [40:0] vector);
    return {vector[40:21], vector[19:0]};
  endfunction

  // capture flops behind the boundary muxes, one net each in the flat netlist
  function automatic logic [39:0] core_view();
    return {dut.\u_core.u_rx1.ev_ts[9] , dut.\u_core.u_rx1.ev_ts[8] , dut.\u_core.u_rx1.ev_ts[7] , dut.\u_core.u_rx1.ev_ts[6] ,
            dut.\u_core.u_rx1.ev_ts[5] , dut.\u_core.u_rx1.ev_ts[4] , dut.\u_core.u_rx1.ev_ts[3] , dut.\u_core.u_rx1.ev_ts[2] ,
            dut.\u_core.u_rx1.ev_ts[1] , dut.\u_core.u_rx1.ev_ts[0] , dut.\u_core.u_rx1.ev_col[7] , dut.\u_core.u_rx1.ev_col[6] ,
            dut.\u_core.u_rx1.ev_col[5] , dut.\u_core.u_rx1.ev_col[4] , dut.\u_core.u_rx1.ev_col[3] , dut.\u_core.u_rx1.ev_col[2] ,
            dut.\u_core.u_rx1.ev_col[1] , dut.\u_core.u_rx1.ev_col[0] , dut.\u_core.u_rx1.ev_ref , dut.\u_core.u_rx1.ev_valid ,
            dut.\u_core.u_rx0.ev_ts[9] , dut.\u_core.u_rx0.ev_ts[8] , dut.\u_core.u_rx0.ev_ts[7] , dut.\u_core.u_rx0.ev_ts[6] ,
            dut.\u_core.u_rx0.ev_ts[5] , dut.\u_core.u_rx0.ev_ts[4] , dut.\u_core.u_rx0.ev_ts[3] , dut.\u_core.u_rx0.ev_ts[2] ,
            dut.\u_core.u_rx0.ev_ts[1] , dut.\u_core.u_rx0.ev_ts[0] , dut.\u_core.u_rx0.ev_col[7] , dut.\u_core.u_rx0.ev_col[6] ,
            dut.\u_core.u_rx0.ev_col[5] , dut.\u_core.u_rx0.ev_col[4] , dut.\u_core.u_rx0.ev_col[3] , dut.\u_core.u_rx0.ev_col[2] ,
            dut.\u_core.u_rx0.ev_col[1] , dut.\u_core.u_rx0.ev_col[0] , dut.\u_core.u_rx0.ev_ref , dut.\u_core.u_rx0.ev_valid };
  endfunction

  task automatic drive_pins(input logic [40:0] vector);
    {ev1_ts, ev1_col, ev1_ref, ev1_valid} = vector[40:21];
    {ev0_ts, ev0_col, ev0_ref, ev0_valid} = vector[19:0];
  endtask

  task automatic expect_core(input logic [39:0] expected, input string what);
    repeat (3) @(posedge clk);
    #1;
    if (core_view() !== expected) fail($sformatf("%s: the core took %010h, expected %010h", what, core_view(), expected));
  endtask

  function automatic logic [40:0] random_vector();
    return {$urandom(), $urandom()};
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
    logic [63:0] out;
    logic [40:0] preload;
    logic [40:0] pins_now;

    // IDCODE after reset, with tdo released outside the shift states
    tap_shift(1'b0, 64'h0, 32, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after reset", out[31:0]));
    if (tdo !== 1'bz) fail($sformatf("tdo is %b in Run-Test/Idle", tdo));
    load_instruction(OP_IDCODE, "IDCODE");
    tap_shift(1'b0, 64'h0, 32, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h after loading it", out[31:0]));

    // BYPASS by its own opcode and by an unused one, one bit of delay after a captured 0
    for (int round = 0; round < 2; round++) begin
      logic [3:0]  opcode = round == 0 ? OP_BYPASS : 4'b0110;
      logic [31:0] pattern = $urandom();
      load_instruction(opcode, $sformatf("BYPASS %b", opcode));
      tap_shift(1'b0, 64'(pattern), 33, out);
      if (out[32:0] !== {pattern, 1'b0}) fail($sformatf("BYPASS %b returned %09h for %08h", opcode, out[32:0], pattern));
    end

    // SAMPLE/PRELOAD captures the pins with the clock stopped low, then high
    load_instruction(OP_SAMPLE, "SAMPLE");
    for (int level = 0; level < 2; level++) begin
      clock_running = 1'b0;
      #10;
      clk = level[0];
      drive_pins(random_vector());
      pins_now = pin_vector(clk);
      preload = random_vector();
      tap_shift(1'b0, 64'(preload), BOUNDARY_BITS, out);
      if (out[40:0] !== pins_now) fail($sformatf("SAMPLE captured %011h, pins %011h", out[40:0], pins_now));
      clock_running = 1'b1;
      expect_core(data_bits(pins_now), "SAMPLE");
    end

    // under EXTEST the core takes the update stage while Capture-DR still reads the pins
    load_instruction(OP_EXTEST, "EXTEST");
    expect_core(data_bits(preload), "EXTEST after preload");
    for (int round = 0; round < 4; round++) begin
      logic [40:0] next = random_vector();
      drive_pins(round == 0 ? 41'h0 : round == 1 ? {41{1'b1}} : random_vector());
      pins_now = pin_vector(1'b0);
      tap_shift(1'b0, 64'(next), BOUNDARY_BITS, out);
      if (data_bits(out[40:0]) !== data_bits(pins_now)) begin
        fail($sformatf("EXTEST captured %010h, pins %010h", data_bits(out[40:0]), data_bits(pins_now)));
      end
      expect_core(data_bits(next), $sformatf("EXTEST round %0d", round));
    end

    // back to IDCODE, with the cells transparent again
    load_instruction(OP_IDCODE, "IDCODE after EXTEST");
    drive_pins(random_vector());
    expect_core(data_bits(pin_vector(1'b0)), "after EXTEST");
    tap_reset();
    drive_pins(random_vector());
    expect_core(data_bits(pin_vector(1'b0)), "after Test-Logic-Reset");

    if (failures == 0) begin
      $display("PASS boundary scan: IDCODE %08h, BYPASS, SAMPLE/PRELOAD and EXTEST over 40 event pins and the clock cell",
               IDCODE);
    end
  endtask

  task automatic test_mbist();
    logic [63:0] out;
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

    load_instruction(OP_MBIST, "MBIST");
    tap_shift(1'b0, 64'h1, 16, out);
    if (out[15:0] !== 16'h0000) fail($sformatf("BIST register %04h before the first run", out[15:0]));
    cycles = 0;
    tap_shift(1'b0, 64'h0, 16, out);
    if (out[15] !== 1'b1) fail($sformatf("BIST register %04h just after the request, BUSY expected", out[15:0]));

    while (out[14] !== 1'b1 && cycles < limit) begin
      repeat (500) @(posedge clk);
      cycles += 500;
      tap_shift(1'b0, 64'h0, 16, out);
    end
    if (out[14] !== 1'b1) fail($sformatf("no DONE in %0d cycles, register %04h", cycles, out[15:0]));
    else if (out[15:0] !== 16'h6000) begin
      fail($sformatf("BIST register %04h: PASS %b, REFUSED %b, failing macros %011b", out[15:0], out[13], out[12],
                     out[10:0]));
    end
    else begin
      $display("PASS memory BIST: register %04h (DONE, PASS, no failing macro of 11) within %0d cycles", out[15:0],
               cycles);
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
    $display("FAIL %s: %0d mismatches", test_name == "mbist" ? "memory BIST" : "boundary scan", failures);
    $fatal(1, "TAP test");
  end

  initial begin
    #5ms;
    $display("FAIL %s: watchdog", test_name);
    $fatal(1, "watchdog");
  end

endmodule
