// Frame control swaps the collecting buffer when the host or the frame timer
// asks, and holds the request while the fitter drains or a bank clears. At the
// swap edge the shadow settings become the new frame's, and the settings of the
// frame that just ended pass to the fitter, which keeps them until the next
// swap. The settings take their clock from a gate that opens only for a
// settings write or a swap, so that their many fine-grained gates stay still
// between host commands.
module sd_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        frame_len_low_write,
  input  logic        frame_len_high_write,
  input  logic        bank_mask_write,
  input  logic        gate_window_write,
  input  logic        edge_write,
  input  logic        weight_write,
  input  logic [5:0]  setting_index,
  input  logic [15:0] setting_data,
  input  logic        swap_command,

  output logic [31:0] frame_len,
  output logic [3:0]  bank_mask,
  output logic [4:0]  gate_first,
  output logic [4:0]  gate_last,
  output logic [12:0] edge_shadow [33],
  output logic [7:0]  weight_shadow [32],
  output logic [15:0] frame_count,
  output logic [15:0] spectrum_frame,

  output logic [12:0] edges [33],
  output logic        collect_buffer,
  output logic [3:0]  frame_mask [2],

  input  logic [3:0]  bank_clearing,
  output logic [3:0]  clear_one,
  output logic        clear_one_buffer,

  output logic        fit_start,
  output logic [7:0]  fit_weight [32],
  output logic [4:0]  fit_gate_first,
  output logic [4:0]  fit_gate_last,
  output logic [3:0]  fit_mask,
  output logic        fit_buffer,
  input  logic        fit_busy,
  input  logic        bist_blocked,
  input  logic        fit_done,

  output logic        drain_busy,
  output logic        swap_pending
);

  localparam logic [4:0] GATE_FIRST_RESET = 5'd8;
  localparam logic [4:0] GATE_LAST_RESET  = 5'd15;

  // swap request
  logic        swap_command_q;
  logic [31:0] frame_age;
  logic        timer_due;
  logic        swap_request;
  logic        swap;

  assign timer_due = frame_len != 32'd0 && frame_age >= frame_len;
  assign swap_request = swap_command_q || timer_due || swap_pending;
  // A swap waits for a BIST to end, since the drain and the clears would
  // meet macros that the BIST holds.
  assign swap = swap_request && !drain_busy && !bist_blocked && bank_clearing == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_command_q <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      swap_command_q <= swap_command;
      swap_pending <= swap_request && !swap;
    end
  end

  // frame timer
  // The age counts the cycles since the last swap and stops at its top value
  // instead of wrapping, so a length written long after a swap asks for one at
  // once. The upper 24 bits load only on a carry out of the low byte, so they
  // take one edge in 256.
  logic [7:0]  age_low;
  logic [23:0] age_high;
  logic        age_counting;

  assign frame_age = {age_high, age_low};
  assign age_counting = frame_age != 32'hFFFF_FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_low <= 8'd1;
    end else if (swap) begin
      age_low <= 8'd1;
    end else if (age_counting) begin
      age_low <= age_low + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_high <= 24'd0;
    end else if (swap) begin
      age_high <= 24'd0;
    end else if (age_counting && age_low == 8'hFF) begin
      age_high <= age_high + 24'd1;
    end
  end

  // settings clock
  logic settings_write;
  logic clk_settings;

  assign settings_write = frame_len_low_write | frame_len_high_write | bank_mask_write | gate_window_write | edge_write
                        | weight_write;

  sd_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | swap),
    .test_enable (test_mode),
    .gated_clk   (clk_settings)
  );

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      frame_len <= 32'd0;
    end else if (frame_len_low_write) begin
      frame_len[15:0] <= setting_data;
    end else if (frame_len_high_write) begin
      frame_len[31:16] <= setting_data;
    end
  end

  // shadow settings
  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      bank_mask <= 4'd0;
    end else if (bank_mask_write) begin
      bank_mask <= setting_data[3:0];
    end
  end

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      gate_first <= GATE_FIRST_RESET;
      gate_last <= GATE_LAST_RESET;
    end else if (gate_window_write) begin
      gate_first <= setting_data[4:0];
      gate_last <= setting_data[12:8];
    end
  end

  for (genvar i = 0; i < 33; i++) begin : g_edge_shadow
    always_ff @(posedge clk_settings or negedge rst_n) begin
      if (!rst_n) begin
        edge_shadow[i] <= 13'(16 * i);
      end else if (edge_write && setting_index == 6'(i)) begin
        edge_shadow[i] <= setting_data[12:0];
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_weight_shadow
    always_ff @(posedge clk_settings or negedge rst_n) begin
      if (!rst_n) begin
        weight_shadow[i] <= 8'd0;
      end else if (weight_write && setting_index == 6'(i)) begin
        weight_shadow[i] <= setting_data[7:0];
      end
    end
  end

  // current frame
  logic [4:0] frame_gate_first;
  logic [4:0] frame_gate_last;
  logic [7:0] frame_weight [32];

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      collect_buffer <= 1'b0;
      frame_count <= 16'd0;
      frame_gate_first <= GATE_FIRST_RESET;
      frame_gate_last <= GATE_LAST_RESET;
    end else if (swap) begin
      collect_buffer <= !collect_buffer;
      frame_count <= frame_count + 16'd1;
      frame_gate_first <= gate_first;
      frame_gate_last <= gate_last;
    end
  end

  for (genvar i = 0; i < 33; i++) begin : g_edge
    always_ff @(posedge clk_settings or negedge rst_n) begin
      if (!rst_n) begin
        edges[i] <= 13'(16 * i);
      end else if (swap) begin
        edges[i] <= edge_shadow[i];
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_weight
    always_ff @(posedge clk_settings or negedge rst_n) begin
      if (!rst_n) begin
        frame_weight[i] <= 8'd0;
        fit_weight[i] <= 8'd0;
      end else if (swap) begin
        frame_weight[i] <= weight_shadow[i];
        fit_weight[i] <= frame_weight[i];
      end
    end
  end

  // Only the buffer that starts collecting takes the new mask. The other one
  // keeps the finished frame's mask for the fitter.
  for (genvar b = 0; b < 2; b++) begin : g_frame_mask
    always_ff @(posedge clk_settings or negedge rst_n) begin
      if (!rst_n) begin
        frame_mask[b] <= 4'd0;
      end else if (swap && collect_buffer != 1'(b)) begin
        frame_mask[b] <= bank_mask;
      end
    end
  end

  // fitter snapshot
  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      fit_gate_first <= GATE_FIRST_RESET;
      fit_gate_last <= GATE_LAST_RESET;
    end else if (swap) begin
      fit_gate_first <= frame_gate_first;
      fit_gate_last <= frame_gate_last;
    end
  end

  assign fit_buffer = !collect_buffer;
  assign fit_mask = frame_mask[fit_buffer];

  // start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
      clear_one <= 4'd0;
    end else begin
      fit_start <= swap;
      clear_one <= swap ? frame_mask[collect_buffer] & ~bank_mask : 4'd0;
    end
  end

  assign clear_one_buffer = collect_buffer;

  // drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else if (swap) begin
      drain_busy <= 1'b1;
    end else if (fit_done) begin
      drain_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_frame <= 16'd0;
    end else if (fit_done) begin
      spectrum_frame <= frame_count;
    end
  end

  // Checks start at the first falling edge of rst_n, where the simulator
  // clears the registers, so that no power-up value is judged. Synthesis drops
  // the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // hazards
  swap_never_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && rst_n && swap |-> !drain_busy && !fit_busy);

  done_only_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && rst_n && fit_done |-> drain_busy);

endmodule
