`timescale 1ns/1ps
// Four-state reset check of the chip netlist, with no control pin unknown once reset has acted
module xcheck_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_sclk = 1'b0;
  logic       spi_mosi = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  logic [7:0] ev_col = 8'h00;
  logic [9:0] ev_ts = 10'h000;
  wire        spi_miso;
  wire        tdo;
  wire  [3:0] status;

  sundial_chip dut (
    .clk       (clk),
    .ev0_valid (1'b0),
    .ev0_ref   (1'b0),
    .ev0_col   (ev_col),
    .ev0_ts    (ev_ts),
    .ev1_valid (1'b0),
    .ev1_ref   (1'b0),
    .ev1_col   (ev_col),
    .ev1_ts    (ev_ts),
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

  always #5 clk = ~clk;

  // probes
  int    unknown_pins = 0;
  int    unknown_samples = 0;
  int    samples = 0;
  bit    reported [int];
  string first_unknown [$];

  task automatic probe(int index, logic value, string label);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported.exists(index)) begin
        reported[index] = 1'b1;
        unknown_pins++;
        if (first_unknown.size() < 12) first_unknown.push_back($sformatf("%s at %0d ns", label, $time));
      end
    end
  endtask

  `include "xcheck_probes.svh"

  // reset per the specification, then idle
  int reset_cycles = 16;
  int acted_cycles = 8;
  int idle_cycles = 1500;
  bit sampling = 1'b0;
  bit ready_seen = 1'b0;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    repeat (acted_cycles) @(posedge clk);
    sampling = 1'b1;
    repeat (reset_cycles - acted_cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);

    foreach (first_unknown[index]) $display("unknown: %s", first_unknown[index]);
    if (!ready_seen) $display("status[0] (READY) never rose in %0d cycles after reset", idle_cycles);
    if (unknown_pins == 0 && ready_seen && samples > 0) begin
      $display("PASS X check: 0 of %0d control pins unknown in %0d samples from reset to %0d idle cycles after it",
               PROBES, samples, idle_cycles);
      $finish;
    end
    $display("FAIL X check: %0d of %0d control pins unknown (%0d pin samples) in %0d samples, READY %0s",
             unknown_pins, PROBES, unknown_samples, samples, ready_seen ? "seen" : "never seen");
    $fatal(1, "X check");
  end

  // sampled on the falling edge, half a cycle after the clock edge
  always @(negedge clk) begin
    if (sampling) begin
      samples++;
      sample_probes();
      if (status[0] === 1'b1) ready_seen = 1'b1;
    end
  end

endmodule
