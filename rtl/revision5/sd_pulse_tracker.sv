// Pulse tracker: epoch mean of reference timestamps, filtered into the centroid
//
// We sum the reference timestamps of both lanes, lane 0 first, and an epoch of
// 2^EPOCH_LOG2 events gives its mean two edges after its last event. The filter
// folds up to two means a cycle into the running centroid, and a delay line
// publishes each result with centroid_load at edge n+9 for an epoch whose last
// event was captured at edge n, so events captured from n+8 on use it in both
// lanes. A settings write while tracking is off, or the write that turns it on,
// publishes CENTROID_INIT at once and restarts with an empty epoch, which the
// reference events of that cycle already belong to.
module sd_pulse_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane0_ref_valid,
  input  logic [9:0] lane0_ts,
  input  logic       lane1_ref_valid,
  input  logic [9:0] lane1_ts,
  input  logic       track_enable,
  input  logic [3:0] epoch_log2,
  input  logic [2:0] filter_shift,
  input  logic [9:0] centroid_init,
  input  logic       centroid_init_load,
  output logic [9:0] centroid,
  output logic       centroid_load,
  output logic       clock_request
);

  localparam int SUM_WIDTH = 25;
  localparam int DELAY = 4;

  // epoch accumulation
  logic                 take0;
  logic                 take1;
  logic [SUM_WIDTH-1:0] ts0;
  logic [SUM_WIDTH-1:0] ts1;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] sum_base;
  logic [14:0]          count;
  logic [14:0]          count_base;
  logic [14:0]          count_middle;
  logic [14:0]          last_count;
  logic                 end0;
  logic                 end1;
  logic [SUM_WIDTH-1:0] total0;
  logic [SUM_WIDTH-1:0] total_both;
  logic [SUM_WIDTH-1:0] total1;
  logic [SUM_WIDTH-1:0] next_sum;
  logic [14:0]          next_count;

  // A write while tracking stays on changes only the settings that later
  // events use, so only a write that finds tracking off or turns it on
  // restarts. Every change of TRACK_EN comes with centroid_init_load, which
  // also requests the edge at which tracking follows it.
  logic tracking;
  logic restart;

  assign restart = centroid_init_load & ~(track_enable & tracking);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else begin
      tracking <= track_enable;
    end
  end

  assign take0 = lane0_ref_valid & track_enable;
  assign take1 = lane1_ref_valid & track_enable;
  assign ts0   = take0 ? SUM_WIDTH'(lane0_ts) : '0;
  assign ts1   = take1 ? SUM_WIDTH'(lane1_ts) : '0;

  assign sum_base   = restart ? '0 : sum;
  assign count_base = restart ? '0 : count;
  assign last_count = 15'((16'd1 << epoch_log2) - 16'd1);

  // Lane 0's event counts first, so when it ends an epoch, lane 1's event in
  // the same cycle opens the next one and may end that too.
  assign end0         = take0 & (count_base == last_count);
  assign count_middle = end0 ? '0 : count_base + 15'(take0);
  assign end1         = take1 & (count_middle == last_count);
  assign next_count   = end1 ? '0 : count_middle + 15'(take1);

  assign total0     = sum_base + ts0;
  assign total_both = sum_base + ts0 + ts1;
  assign total1     = end0 ? ts1 : total_both;
  assign next_sum   = end1 ? '0 : total1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum   <= '0;
      count <= '0;
    end else if (take0 | take1 | restart) begin
      sum   <= next_sum;
      count <= next_count;
    end
  end

  // epoch totals, edge n+1
  logic                 total0_valid;
  logic                 total1_valid;
  logic [SUM_WIDTH-1:0] epoch_total0;
  logic [SUM_WIDTH-1:0] epoch_total1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total0_valid <= 1'b0;
      total1_valid <= 1'b0;
    end else begin
      total0_valid <= end0;
      total1_valid <= end1;
    end
  end

  // Each epoch keeps the settings it ended with, because a TRK_CTRL write
  // while tracking stays on may change them under the epochs in flight.
  logic [3:0] total_log2;
  logic [2:0] total_shift;

  always_ff @(posedge clk) begin
    if (end0) begin
      epoch_total0 <= total0;
    end
    if (end1) begin
      epoch_total1 <= total1;
    end
    if (end0 | end1) begin
      total_log2  <= epoch_log2;
      total_shift <= filter_shift;
    end
  end

  // epoch means, edge n+2
  logic       mean0_valid;
  logic       mean1_valid;
  logic [9:0] mean0;
  logic [9:0] mean1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean0_valid <= 1'b0;
      mean1_valid <= 1'b0;
    end else begin
      mean0_valid <= total0_valid & ~restart;
      mean1_valid <= total1_valid & ~restart;
    end
  end

  logic [2:0] mean_shift;

  always_ff @(posedge clk) begin
    if (total0_valid) begin
      mean0 <= 10'(epoch_total0 >> total_log2);
    end
    if (total1_valid) begin
      mean1 <= 10'(epoch_total1 >> total_log2);
    end
    if (total0_valid | total1_valid) begin
      mean_shift <= total_shift;
    end
  end

  // filter, edge n+3
  logic [9:0]         filtered;
  logic               filtered_valid;
  logic signed [11:0] first_difference;
  logic signed [11:0] first_step;
  logic signed [11:0] second_difference;
  logic signed [11:0] second_step;
  logic [9:0]         after_both;

  // The second mean is filtered against the first step's result. Its
  // difference is formed as (mean1 - filtered) - first_step, so that one
  // adder less lies in the chain of the two steps.
  assign first_difference  = $signed({2'b00, mean0}) - $signed({2'b00, filtered});
  assign first_step        = mean0_valid ? first_difference >>> mean_shift : 12'sd0;
  assign second_difference = $signed({2'b00, mean1}) - $signed({2'b00, filtered}) - first_step;
  assign second_step       = mean1_valid ? second_difference >>> mean_shift : 12'sd0;
  assign after_both        = 10'($signed({2'b00, filtered}) + first_step + second_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered       <= '0;
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= (mean0_valid | mean1_valid) & ~restart;
      if (restart) begin
        filtered <= centroid_init;
      end else if (mean0_valid | mean1_valid) begin
        filtered <= after_both;
      end
    end
  end

  // delay line, edges n+4 to n+7
  logic [DELAY-1:0] pending_valid;
  logic [9:0]       pending [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (restart) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[DELAY-2:0], filtered_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      pending[0] <= filtered;
    end
    for (int i = 1; i < DELAY; i++) begin
      if (pending_valid[i-1]) begin
        pending[i] <= pending[i-1];
      end
    end
  end

  // published centroid, edge n+8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid      <= '0;
      centroid_load <= 1'b0;
    end else begin
      centroid_load <= restart | pending_valid[DELAY-1];
      if (restart) begin
        centroid <= centroid_init;
      end else if (pending_valid[DELAY-1]) begin
        centroid <= pending[DELAY-1];
      end
    end
  end

  // tracker clock
  assign clock_request = take0 | take1 | centroid_init_load | total0_valid | total1_valid | mean0_valid | mean1_valid
                       | filtered_valid | (|pending_valid) | centroid_load;

endmodule
