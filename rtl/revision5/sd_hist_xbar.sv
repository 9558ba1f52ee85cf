// Crossbar from the two gate units to the four bank slots, one register stage
// Each bank's slots run on that bank's clock, whose gate the crossbar opens for
// an event that enters them, and each lane's masked flag on that lane's clock.
module sd_hist_xbar (
  input  logic [1:0] clk_lane,
  input  logic [3:0] clk_bank,
  input  logic       rst_n,
  input  logic       lane0_valid,
  input  logic [7:0] lane0_col,
  input  logic [4:0] lane0_bin,
  input  logic       lane0_frame,
  input  logic       lane1_valid,
  input  logic [7:0] lane1_col,
  input  logic [4:0] lane1_bin,
  input  logic       lane1_frame,
  input  logic [3:0] frame_mask [2],
  input  logic [3:0] bank_clearing,
  output logic [1:0] slot_valid [4],
  output logic [9:0] slot_address [4][2],
  output logic [1:0] slot_half [4],
  output logic [1:0] slot_frame [4],
  output logic [1:0] lane_masked,
  output logic [3:0] slot_request
);

  logic [1:0] lane_valid;
  logic [7:0] lane_col [2];
  logic [4:0] lane_bin [2];
  logic [1:0] lane_frame;
  logic [1:0] lane_blocked;
  logic [1:0] bank_hit [4];

  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_col   = '{lane0_col, lane1_col};
  assign lane_bin   = '{lane0_bin, lane1_bin};
  assign lane_frame = {lane1_frame, lane0_frame};

  // An event whose bank is masked in its own frame, or still clearing, goes no further.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_blocked[j] = frame_mask[lane_frame[j]][lane_col[j][7:6]] || bank_clearing[lane_col[j][7:6]];
      for (int k = 0; k < 4; k++) begin
        bank_hit[k][j] = lane_valid[j] && (lane_col[j][7:6] == k[1:0]);
      end
    end
  end

  // masked flags
  // A lane's clock passes the edge that sets its flag, since the gate unit's
  // out_valid requests it, and the core adds the flag to the request so that
  // the next edge clears it.
  for (genvar j = 0; j < 2; j++) begin : g_lane
    always_ff @(posedge clk_lane[j] or negedge rst_n) begin
      if (!rst_n) begin
        lane_masked[j] <= 1'b0;
      end else begin
        lane_masked[j] <= lane_valid[j] & lane_blocked[j];
      end
    end
  end

  // bank slots
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [1:0] enter;

    assign enter           = bank_hit[k] & ~lane_blocked;
    assign slot_request[k] = |enter;

    always_ff @(posedge clk_bank[k] or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[k] <= 2'b00;
      end else begin
        slot_valid[k] <= enter;
      end
    end

    // Slot fields load only for their own bank's events that go on, so the
    // other banks' inputs, and those of a masked bank, stay still.
    always_ff @(posedge clk_bank[k]) begin
      for (int j = 0; j < 2; j++) begin
        if (enter[j]) begin
          slot_address[k][j] <= {lane_col[j][5:0], lane_bin[j][4:1]};
          slot_half[k][j]    <= lane_bin[j][0];
          slot_frame[k][j]   <= lane_frame[j];
        end
      end
    end
  end

endmodule
