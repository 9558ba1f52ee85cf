// Reset synchronizer: asserts at once, releases after two clock edges. With
// SYNC_ASSERT set, the output flop has no reset of its own, so the output
// also asserts only at a clock edge, the first one that finds the first stage
// cleared.
module sd_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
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
    end else begin
      stage1_q <= ~sync_reset;
    end
  end

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage2_q <= stage1_q;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end

  assign rst_out_n = stage2_q | test_mode;

endmodule
