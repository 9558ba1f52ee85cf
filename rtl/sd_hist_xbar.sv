// Crossbar from the two gate units to the four bank slots, one register stage
module sd_hist_xbar (
  input  logic       clk,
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
  output logic [1:0] lane_masked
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_masked <= 2'b00;
      for (int k = 0; k < 4; k++) begin
        slot_valid[k] <= 2'b00;
      end
    end else begin
      lane_masked <= lane_valid & lane_blocked;
      for (int k = 0; k < 4; k++) begin
        slot_valid[k] <= bank_hit[k] & ~lane_blocked;
      end
    end
  end

  // Slot fields load only for their own bank's events that go on, so the other
  // banks' inputs, and those of a masked bank, stay still.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 2; j++) begin
        if (bank_hit[k][j] && !lane_blocked[j]) begin
          slot_address[k][j] <= {lane_col[j][5:0], lane_bin[j][4:1]};
          slot_half[k][j]    <= lane_bin[j][0];
          slot_frame[k][j]   <= lane_frame[j];
        end
      end
    end
  end

endmodule
