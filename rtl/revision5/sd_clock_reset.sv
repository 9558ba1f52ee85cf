// Root clock gates, reset synchronizers and the SPI framing clock mux, placed at the clock entry
module sd_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic       soft_reset,
  input  logic       lane0_clock_request,
  input  logic       lane1_clock_request,
  input  logic [3:0] bank_clock_request,
  input  logic       tracker_clock_request,
  input  logic       fitter_clock_request,
  input  logic       bist_clock_request,
  output logic       clk_lane0,
  output logic       clk_lane1,
  output logic [3:0] clk_bank,
  output logic       clk_tracker,
  output logic       clk_fitter,
  output logic       clk_bist,
  output logic       clk_spi,
  output logic       core_rst_n,
  output logic       hard_rst_n,
  output logic       spi_frame_rst_n,
  output logic       spi_command_rst_n,
  output logic       tap_clk_rst_n
);

  // root gates, forced open in scan test
  sd_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (lane0_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_lane0)
  );

  sd_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (lane1_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_lane1)
  );

  sd_clock_gate u_gate_bank0 (
    .clk         (clk),
    .enable      (bank_clock_request[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_bank[0])
  );

  sd_clock_gate u_gate_bank1 (
    .clk         (clk),
    .enable      (bank_clock_request[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_bank[1])
  );

  sd_clock_gate u_gate_bank2 (
    .clk         (clk),
    .enable      (bank_clock_request[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_bank[2])
  );

  sd_clock_gate u_gate_bank3 (
    .clk         (clk),
    .enable      (bank_clock_request[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_bank[3])
  );

  sd_clock_gate u_gate_tracker (
    .clk         (clk),
    .enable      (tracker_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_tracker)
  );

  sd_clock_gate u_gate_fitter (
    .clk         (clk),
    .enable      (fitter_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_fitter)
  );

  sd_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  // SPI framing runs on clk in scan test
  sd_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // resets
  // Revision 3: rst_n, as trst_n below, reaches its domain only at a clk
  // edge, so that every register of the domain sees the same cycle's
  // command and a table write taken before that edge completes.
  sd_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .sync_reset (soft_reset),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  sd_reset_sync #(.SYNC_ASSERT(1'b1)) u_hard_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .sync_reset (1'b0),
    .test_mode  (test_mode),
    .rst_out_n  (hard_rst_n)
  );

  sd_reset_sync u_spi_command_reset (
    .clk        (clk_spi),
    .rst_in_n   (rst_n),
    .sync_reset (1'b0),
    .test_mode  (test_mode),
    .rst_out_n  (spi_command_rst_n)
  );

  // Revision 3: the TAP reset reaches the BIST request's synchronizer only at
  // a clk edge, so that a request taken in the cycle in which trst_n falls
  // starts its run in every unit.
  sd_reset_sync #(.SYNC_ASSERT(1'b1)) u_tap_reset (
    .clk        (clk),
    .rst_in_n   (trst_n),
    .sync_reset (1'b0),
    .test_mode  (test_mode),
    .rst_out_n  (tap_clk_rst_n)
  );

  // spi_cs_n high clears the framing state only
  assign spi_frame_rst_n = ~spi_cs_n | test_mode;

endmodule
