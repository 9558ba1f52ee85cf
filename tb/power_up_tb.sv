`timescale 1ns/1ps
// Power-up of the chip with the clock running before rst_n falls, then register reads over SPI
`ifndef SUNDIAL_COLUMNS
`define SUNDIAL_COLUMNS 256
`endif

module power_up_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real SPI_PERIOD_NS = 40.1;
  // ID of revision 5, or of the 512-column part's version 1 (the interface
  // specification, Registers)
  localparam logic [15:0] CHIP_ID = (`SUNDIAL_COLUMNS == 512) ? 16'h5E01 : 16'h5D05;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire       spi_miso;
  wire       tdo;
  wire [3:0] status;

  pullup (spi_miso);
  pullup (tdo);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  sundial_chip dut (
    .clk       (clk),
    .ev0_valid (1'b0),
    .ev0_ref   (1'b0),
    .ev0_col   ('0),
    .ev0_ts    (10'd0),
    .ev1_valid (1'b0),
    .ev1_ref   (1'b0),
    .ev1_col   ('0),
    .ev1_ts    (10'd0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .status    (status)
  );

  // SPI host, mode 0
  int errors = 0;

  task automatic spi_shift(input logic [15:0] value, input int width, output logic [15:0] received);
    received = '0;
    for (int i = width - 1; i >= 0; i--) begin
      spi_mosi = value[i];
      #(SPI_PERIOD_NS / 2.0);
      received[i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_PERIOD_NS / 2.0);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic read_words(input logic [15:0] address, input logic [15:0] expected [2]);
    logic [15:0] word;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD_NS / 2.0);
    spi_shift(16'h0003, 8, word);
    spi_shift(address, 16, word);
    spi_shift(16'h0000, 8, word);
    for (int i = 0; i < 2; i++) begin
      spi_shift(16'h0000, 16, word);
      if (word !== expected[i]) begin
        $error("read of %04h gave %04h, expected %04h", address + i, word, expected[i]);
        errors++;
      end
    end
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #(SPI_PERIOD_NS);
  endtask

  // The clock runs for a few cycles before the resets fall, so that every
  // flop keeps its start value until then. The resets fall between edges.
  initial begin
    repeat (8) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_cs_n = 1'b0;
    repeat (2) @(posedge clk);
    spi_cs_n = 1'b1;
    repeat (6) @(posedge clk);
    #(PERIOD_NS * 0.6);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    read_words(16'h0000, '{CHIP_ID, 16'h0000});
    read_words(16'h0000, '{CHIP_ID, 16'h0000});
    repeat (20) @(posedge clk);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d reads wrong", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(50_000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
