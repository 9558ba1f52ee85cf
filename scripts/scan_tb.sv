`timescale 1ns/1ps
// Scan shift through the four chains of the chip netlist at the 25 MHz shift clock
module scan_tb;

  localparam int CHAINS = 4;

  logic       clk = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire        spi_miso;
  wire        tdo;
  wire  [3:0] status;

  sundial_chip dut (
    .clk       (clk),
    .ev0_valid (1'b0),
    .ev0_ref   (1'b0),
    .ev0_col   (8'h00),
    .ev0_ts    (10'h000),
    .ev1_valid (1'b0),
    .ev1_ref   (1'b0),
    .ev1_col   (8'h00),
    .ev1_ts    (10'h000),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .status    (status)
  );

  always #20 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // Bit k of a chain's input history entered at rising edge k. After falling
  // edge n the chain's output shows the bit that entered at edge n - length + 1.
  bit history [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int measured [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_random(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int flush;
    int cycles;
    int ones_start;
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $fatal(1, "scan shift");
      end
      void'($value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain]));
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      first_mismatch[chain] = -1;
      measured[chain] = -1;
    end

    // zeros, then ones, then a pseudo-random pattern of twice the chain
    flush = longest + 16;
    ones_start = flush + 1;
    cycles = 2 * flush + 2 * longest + 16;
    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      if (n > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int source = n - length[chain] + 1;
          if (source >= 1) begin
            automatic logic expected = history[chain][source - 1] ^ invert[chain];
            compared[chain]++;
            if (status[chain] !== expected) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0) first_mismatch[chain] = n;
            end
          end
          if (measured[chain] < 0 && n >= ones_start && status[chain] === ~invert[chain]) begin
            measured[chain] = n - ones_start + 1;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = n < flush ? 1'b0 : n < 2 * flush ? 1'b1 : next_random(chain);
        history[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: traced %0d flops, first one after %0d edges, %0d of %0d bits wrong%s", chain, length[chain],
               measured[chain], mismatches[chain], compared[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(", first at edge %0d", first_mismatch[chain]));
      if (mismatches[chain] > 0 || compared[chain] < 2 * flush || measured[chain] != length[chain]) failed = 1'b1;
    end
    if (failed) begin
      $display("FAIL scan shift: a chain does not shift its traced length");
      $fatal(1, "scan shift");
    end
    $display("PASS scan shift: %0d chains of %0d to %0d flops, flush of zeros and ones and %0d pseudo-random bits each, every bit as shifted in",
             CHAINS, length.min()[0], longest, cycles - 2 * flush);
    $finish;
  end

endmodule
