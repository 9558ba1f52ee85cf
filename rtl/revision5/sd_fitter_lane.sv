// One fitter lane: drains its banks a word per cycle and fits each column
//
// Lane LANE serves banks LANE, LANE + LANES and so on in turn. It reads the 16
// words of each column back to back and queues one spectrum word per column. A
// masked bank passes through the same pipeline as one zero entry per column, with
// no read, or straight into the result queue while the pipeline is empty. A
// column starts only when the two-entry result queue has room for it, so the
// store may hold a write back for any length of time. A word whose two
// counts are zero adds nothing to the sums, so it passes with its flags only and
// the datapath registers keep their values.
module sd_fitter_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  weight [32],
  input  logic [4:0]  gate_first,
  input  logic [4:0]  gate_last,
  input  logic [3:0]  mask,
  input  logic [3:0]  bank_old_busy,
  output logic        issue_read,
  output logic [1:0]  issue_bank,
  output logic [9:0]  issue_address,
  input  logic [3:0]  drain_data_valid,
  input  logic [31:0] drain_data [4],
  output logic        result_valid,
  output logic [7:0]  result_address,
  output logic [47:0] result_data,
  input  logic        result_pop,
  output logic        clock_request
);

  localparam int BANKS_PER_LANE = 4 / LANES;
  localparam int QUEUE_DEPTH = 2;

  // issue counters
  logic       active;
  logic [1:0] slot;
  logic [5:0] column;
  logic [3:0] word;
  logic [1:0] outstanding;

  logic [1:0] bank_now;
  logic       zero_bank;
  logic       column_start;
  logic       room;
  logic       bank_free;
  logic       step;
  logic       zero_direct;
  logic       issue;
  logic       last_word;
  logic       new_column;

  assign bank_now = 2'(LANE + LANES * int'(slot));
  assign zero_bank = mask[bank_now];
  assign column_start = word == 4'd0;
  assign room = outstanding < 2'(QUEUE_DEPTH);
  assign bank_free = zero_bank | ~bank_old_busy[bank_now];
  assign step = active & (~column_start | (room & bank_free));
  assign issue = step & ~zero_direct;
  assign last_word = zero_bank | (word == 4'd15);
  assign new_column = step & column_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
      column <= 6'd0;
      word <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      slot <= 2'd0;
      column <= 6'd0;
      word <= 4'd0;
    end else if (step) begin
      if (last_word) begin
        word <= 4'd0;
        column <= column + 6'd1;
        if (column == 6'd63) begin
          slot <= slot + 2'd1;
          if (int'(slot) == BANKS_PER_LANE - 1) begin
            active <= 1'b0;
          end
        end
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  // issue register, which also drives the bank's drain port
  logic       issue_valid;
  logic       issue_zero;
  logic [1:0] issue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_zero <= 1'b0;
      issue_slot <= 2'd0;
      issue_address <= 10'd0;
    end else begin
      issue_valid <= issue;
      if (issue) begin
        issue_zero <= zero_bank;
        issue_slot <= slot;
        issue_address <= {column, word};
      end
    end
  end

  assign issue_read = issue_valid & ~issue_zero;
  assign issue_bank = 2'(LANE + LANES * int'(issue_slot));

  // wait for the bank's read and output registers
  logic       wait1_valid;
  logic       wait1_zero;
  logic [1:0] wait1_slot;
  logic [9:0] wait1_address;
  logic       wait2_valid;
  logic       wait2_zero;
  logic [1:0] wait2_slot;
  logic [9:0] wait2_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait1_valid <= 1'b0;
      wait2_valid <= 1'b0;
    end else begin
      wait1_valid <= issue_valid;
      wait2_valid <= wait1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      wait1_zero <= issue_zero;
      wait1_slot <= issue_slot;
      wait1_address <= issue_address;
    end
    if (wait1_valid) begin
      wait2_zero <= wait1_zero;
      wait2_slot <= wait1_slot;
      wait2_address <= wait1_address;
    end
  end

  // capture the word with the weights and gate flags of its two bins
  logic [1:0] wait2_bank;
  logic [3:0] wait2_word;
  logic [4:0] bin_low;
  logic [4:0] bin_high;
  logic       gate_low;
  logic       gate_high;

  assign wait2_bank = 2'(LANE + LANES * int'(wait2_slot));
  assign wait2_word = wait2_address[3:0];
  assign bin_low = {wait2_word, 1'b0};
  assign bin_high = {wait2_word, 1'b1};
  assign gate_low = (bin_low >= gate_first) & (bin_low <= gate_last);
  assign gate_high = (bin_high >= gate_first) & (bin_high <= gate_last);

  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic        capture_nonzero;
  logic [7:0]  capture_column;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic [7:0]  weight_low;
  logic [7:0]  weight_high;
  logic        capture_gate_low;
  logic        capture_gate_high;
  logic [31:0] read_word;
  logic        read_nonzero;

  assign read_word = wait2_zero ? 32'd0 : drain_data[wait2_bank];
  assign read_nonzero = read_word != 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= wait2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wait2_valid) begin
      capture_first <= wait2_word == 4'd0;
      capture_last <= wait2_zero | (wait2_word == 4'd15);
      capture_nonzero <= read_nonzero;
    end
  end

  // the column is the same for all its words
  always_ff @(posedge clk) begin
    if (wait2_valid & (wait2_word == 4'd0)) begin
      capture_column <= {wait2_bank, wait2_address[9:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (wait2_valid & read_nonzero) begin
      count_low <= read_word[15:0];
      count_high <= read_word[31:16];
      weight_low <= gate_low ? 8'd0 : weight[bin_low];
      weight_high <= gate_high ? 8'd0 : weight[bin_high];
      capture_gate_low <= gate_low;
      capture_gate_high <= gate_high;
    end
  end

  // Each 8x16 product is split into two 8x8 halves, which are added up with the
  // other bin's in the next stage. A whole 8x16 array with its carry chain did not
  // fit one cycle at the slow corner.
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        product_nonzero;
  logic [7:0]  product_column;
  logic [15:0] product_low_lsb;
  logic [15:0] product_low_msb;
  logic [15:0] product_high_lsb;
  logic [15:0] product_high_msb;
  logic [16:0] gate_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      product_first <= capture_first;
      product_last <= capture_last;
      product_nonzero <= capture_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid & capture_first) begin
      product_column <= capture_column;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid & capture_nonzero) begin
      product_low_lsb <= count_low[7:0] * weight_low;
      product_low_msb <= count_low[15:8] * weight_low;
      product_high_lsb <= count_high[7:0] * weight_high;
      product_high_msb <= count_high[15:8] * weight_high;
      gate_pair <= (capture_gate_low ? {1'b0, count_low} : 17'd0) + (capture_gate_high ? {1'b0, count_high} : 17'd0);
    end
  end

  // tail pair
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_nonzero;
  logic [7:0]  pair_column;
  logic [24:0] tail_pair;
  logic [16:0] pair_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair_first <= product_first;
      pair_last <= product_last;
      pair_nonzero <= product_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & product_first) begin
      pair_column <= product_column;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & product_nonzero) begin
      tail_pair <= 25'(product_low_lsb) + 25'(product_high_lsb) + 25'({product_low_msb, 8'd0}) + 25'({product_high_msb, 8'd0});
      pair_gate <= gate_pair;
    end
  end

  // column sums
  logic        column_done;
  logic [7:0]  sum_column;
  logic [28:0] tail_sum;
  logic [20:0] gate_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_done <= 1'b0;
    end else begin
      column_done <= pair_valid & pair_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid & pair_first) begin
      sum_column <= pair_column;
    end
  end

  // A column whose first word is zero starts its sums from zero.
  always_ff @(posedge clk) begin
    if (pair_valid & pair_first & ~pair_nonzero) begin
      tail_sum <= 29'd0;
      gate_sum <= 21'd0;
    end else if (pair_valid & pair_first) begin
      tail_sum <= 29'(tail_pair);
      gate_sum <= 21'(pair_gate);
    end else if (pair_valid & pair_nonzero) begin
      tail_sum <= tail_sum + 29'(tail_pair);
      gate_sum <= gate_sum + 21'(pair_gate);
    end
  end

  // background subtraction into the result queue
  logic [23:0] signal;
  logic [47:0] column_word;

  assign signal = 24'(gate_sum) - 24'(tail_sum[28:8]);
  assign column_word = {3'd0, gate_sum, signal};

  logic [7:0]  queue_column [QUEUE_DEPTH];
  logic [47:0] queue_word [QUEUE_DEPTH];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic        pipeline_busy;
  logic        queue_push;

  // A masked bank's zero word enters the queue at once when no column is in
  // the pipeline ahead of it, so the queue keeps the columns in order.
  assign pipeline_busy = issue_valid | wait1_valid | wait2_valid | capture_valid | product_valid | pair_valid
                       | column_done;
  assign zero_direct = step & zero_bank & ~pipeline_busy;
  assign queue_push = column_done | zero_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      outstanding <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (result_pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(result_pop);
      outstanding <= outstanding + 2'(new_column) - 2'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (zero_direct) begin
      queue_column[queue_write_pointer] <= {bank_now, column};
      queue_word[queue_write_pointer] <= 48'd0;
    end else if (column_done) begin
      queue_column[queue_write_pointer] <= sum_column;
      queue_word[queue_write_pointer] <= column_word;
    end
  end

  assign result_valid = queue_count != 2'd0;
  assign result_address = queue_column[queue_read_pointer];
  assign result_data = queue_word[queue_read_pointer];

  // lane clock, open from the start until the last word has left the queue
  assign clock_request = start | active | pipeline_busy | result_valid;

  // Checks start at the first falling edge of rst_n, where the simulator
  // clears the registers, so that no power-up value is judged. Synthesis drops
  // the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // drain data on time
  property read_answered;
    @(posedge clk) disable iff (!rst_n) reset_seen && rst_n && (wait2_valid & ~wait2_zero) |-> drain_data_valid[wait2_bank];
  endproperty

  check_read_answered: assert property (read_answered);

  // queue never overflows
  property queue_bounded;
    @(posedge clk) disable iff (!rst_n) reset_seen && rst_n |-> outstanding <= 2'(QUEUE_DEPTH);
  endproperty

  check_queue_bounded: assert property (queue_bounded);

endmodule
