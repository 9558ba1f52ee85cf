`timescale 1ns/1ps
// Top-level self-checking testbench of Sundial-TGH, from the chip's pins
module sundial_tb;

  import sundial_model::COLUMNS;
  import sundial_model::COLUMN_BITS;
  import sundial_bench::*;

  sundial_pins pins ();

  // A released output reads 1 through these, so a pin driven low while its
  // interface is deselected is caught even in a two-state simulator.
  wire       spi_miso;
  wire       tdo;
  wire [3:0] status;

  pullup (spi_miso);
  pullup (tdo);

  // Inputs reach the chip through nonblocking copies. Written straight from
  // a class method, the reset synchronizers' inputs were left stale in Verilator.
  logic ev0_valid = '0;
  logic ev0_ref = '0;
  logic [COLUMN_BITS-1:0] ev0_col = '0;
  logic [9:0] ev0_ts = '0;
  logic ev1_valid = '0;
  logic ev1_ref = '0;
  logic [COLUMN_BITS-1:0] ev1_col = '0;
  logic [9:0] ev1_ts = '0;
  logic spi_sclk = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = '0;
  logic tck = '0;
  logic tms = 1'b1;
  logic tdi = '0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = '0;
  logic scan_en = '0;
  logic [3:0] scan_in = '0;

  always @(pins.ev0_valid) ev0_valid <= pins.ev0_valid;
  always @(pins.ev0_ref) ev0_ref <= pins.ev0_ref;
  always @(pins.ev0_col) ev0_col <= pins.ev0_col;
  always @(pins.ev0_ts) ev0_ts <= pins.ev0_ts;
  always @(pins.ev1_valid) ev1_valid <= pins.ev1_valid;
  always @(pins.ev1_ref) ev1_ref <= pins.ev1_ref;
  always @(pins.ev1_col) ev1_col <= pins.ev1_col;
  always @(pins.ev1_ts) ev1_ts <= pins.ev1_ts;
  always @(pins.spi_sclk) spi_sclk <= pins.spi_sclk;
  always @(pins.spi_cs_n) spi_cs_n <= pins.spi_cs_n;
  always @(pins.spi_mosi) spi_mosi <= pins.spi_mosi;
  always @(pins.tck) tck <= pins.tck;
  always @(pins.tms) tms <= pins.tms;
  always @(pins.tdi) tdi <= pins.tdi;
  always @(pins.trst_n) trst_n <= pins.trst_n;
  always @(pins.rst_n) rst_n <= pins.rst_n;
  always @(pins.test_mode) test_mode <= pins.test_mode;
  always @(pins.scan_en) scan_en <= pins.scan_en;
  always @(pins.scan_in) scan_in <= pins.scan_in;

  sundial_chip dut (
    .clk       (pins.clk),
    .ev0_valid (ev0_valid),
    .ev0_ref   (ev0_ref),
    .ev0_col   (ev0_col),
    .ev0_ts    (ev0_ts),
    .ev1_valid (ev1_valid),
    .ev1_ref   (ev1_ref),
    .ev1_col   (ev1_col),
    .ev1_ts    (ev1_ts),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .status    (status)
  );

  // core clock at +period_ns, 10 ns when it is absent
  real period_ns = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    #(period_ns * 0.37);
    forever begin
      #(period_ns / 2.0);
      pins.clk = ~pins.clk;
    end
  end

  // Watchdog, longer for the run of some thirty BISTs, added up over a list
  // of runs, and doubled on the 512-column part, whose runs read twice the
  // columns.
  real watchdog_us = 4000.0 * COLUMNS / 256;
  string test_name;

  initial begin
    name_list_t names;
    if ($value$plusargs("test=%s", test_name)) begin
      names = test_list(test_name);
      watchdog_us = 0.0;
      foreach (names[i]) watchdog_us += ((names[i] == "bist_table") ? 8000.0 : 4000.0) * COLUMNS / 256;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.0f us", watchdog_us);
    $fatal(1, "watchdog");
  end

  chip_bench bench;

  initial begin
    bench = new(pins);
    bench.status_level = status;
    bench.miso_level = spi_miso;
    bench.tdo_level = tdo;
`ifdef SUNDIAL_RESULT_PROBE
    bench.result_probed = 1;
    bench.result_level = 24'(dut.u_core.bist_result);
`endif
    bench.run();
  end

  // The MBIST result at the TAP's capture input, for the DONE check. Only
  // the RTL has this path, and the sign-off's bench may not reach into the
  // design, so the probe is built on request alone.
`ifdef SUNDIAL_RESULT_PROBE
  always @(dut.u_core.bist_result) begin
    if (bench != null) bench.result_level = 24'(dut.u_core.bist_result);
  end
`endif

  // The outputs reach the bench through these blocks and not through the
  // interface: Verilator did not converge on an interface member that the
  // chip drives and a class reads. The blocks also time each change.
  always @(status) begin
    if (bench != null) begin
      bench.status_level = status;
      bench.status_changed(status);
    end
  end

  always @(spi_miso) begin
    if (bench != null) begin
      bench.miso_level = spi_miso;
      bench.miso_changed();
    end
  end

  always @(tdo) begin
    if (bench != null) bench.tdo_level = tdo;
  end

endmodule
