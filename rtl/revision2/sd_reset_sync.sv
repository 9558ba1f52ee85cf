// Reset synchronizer: asserts at once, releases after two clock edges
module sd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic sync_reset,
  input  logic test_mode,
  output logic rst_out_n
);

  // Scan test holds the asynchronous reset off so that the chain flops shift freely.
  logic async_rst_n;
  logic stage1_q;
  logic stage2_q;

  assign async_rst_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= ~sync_reset;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = stage2_q | test_mode;

endmodule
