// Event counters: binned, gated, masked, lost and reference events
module sd_event_counters (
  input  logic        clk,
  input  logic        rst_n,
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

  // A clear wins over an increment in the same cycle, so the counter reads 0.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
      end else if (clear) begin
        count[i] <= 32'd0;
      end else if (increment[i] != 4'd0) begin
        count[i] <= count[i] + {28'd0, increment[i]};
      end
    end
  end

endmodule
