// Event counters: binned, gated, masked, lost and reference events
//
// The counters take their clock from a gate that opens only for an increment or
// a clear, so they stay still in idle. Each counter's upper 24 bits load only
// on a carry out of its low byte.
module sd_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [1:0]  bank_accepted [4],
  input  logic [1:0]  bank_lost [4],
  input  logic        lane0_gated,
  input  logic        lane1_gated,
  input  logic [1:0]  lane_masked,
  input  logic        lane0_ref,
  input  logic        lane1_ref,
  output logic [31:0] count [5],
  output logic        event_lost
);

  localparam int BINNED = 0;
  localparam int GATED  = 1;
  localparam int MASKED = 2;
  localparam int LOST   = 3;
  localparam int REF    = 4;

  // increments
  logic [3:0] increment [5];

  always_comb begin
    increment[BINNED] = 4'd0;
    increment[LOST] = 4'd0;
    for (int k = 0; k < 4; k++) begin
      increment[BINNED] = increment[BINNED] + {3'd0, bank_accepted[k][0]} + {3'd0, bank_accepted[k][1]};
      increment[LOST] = increment[LOST] + {3'd0, bank_lost[k][0]} + {3'd0, bank_lost[k][1]};
    end
    increment[GATED] = {3'd0, lane0_gated} + {3'd0, lane1_gated};
    increment[MASKED] = {3'd0, lane_masked[0]} + {3'd0, lane_masked[1]};
    increment[REF] = {3'd0, lane0_ref} + {3'd0, lane1_ref};
  end

  assign event_lost = increment[LOST] != 4'd0;

  // counter clock
  logic counting;
  logic clk_count;

  always_comb begin
    counting = clear;
    for (int i = 0; i < 5; i++) begin
      counting = counting | (increment[i] != 4'd0);
    end
  end

  sd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (counting),
    .test_enable (test_mode),
    .gated_clk   (clk_count)
  );

  // A clear wins over an increment in the same cycle, so the counter reads 0.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic [7:0]  count_low;
    logic [23:0] count_high;
    logic [8:0]  low_sum;

    assign low_sum = {1'b0, count_low} + {5'd0, increment[i]};
    assign count[i] = {count_high, count_low};

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        count_low <= 8'd0;
      end else if (clear) begin
        count_low <= 8'd0;
      end else if (increment[i] != 4'd0) begin
        count_low <= low_sum[7:0];
      end
    end

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        count_high <= 24'd0;
      end else if (clear) begin
        count_high <= 24'd0;
      end else if (low_sum[8]) begin
        count_high <= count_high + 24'd1;
      end
    end
  end

endmodule
