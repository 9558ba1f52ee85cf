// Input pins of the chip as the testbench drives them
`ifndef SUNDIAL_COLUMNS
`define SUNDIAL_COLUMNS 256
`endif

interface sundial_pins;

  localparam int COLUMN_BITS = $clog2(`SUNDIAL_COLUMNS);

  logic       clk = 1'b0;
  logic       ev0_valid = 1'b0;
  logic       ev0_ref = 1'b0;
  logic [COLUMN_BITS-1:0] ev0_col = '0;
  logic [9:0] ev0_ts = '0;
  logic       ev1_valid = 1'b0;
  logic       ev1_ref = 1'b0;
  logic [COLUMN_BITS-1:0] ev1_col = '0;
  logic [9:0] ev1_ts = '0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       trst_n = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = '0;

endinterface
