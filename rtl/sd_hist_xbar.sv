// Crossbar from the two gate units to the bank slots, one register stage
// Each bank's slots run on that bank's clock, whose gate the crossbar opens for
// an event that enters them, and each lane's masked flag on that lane's clock.
// The column bits above the low six select the bank.
module sd_hist_xbar #(
  parameter int COLUMN_BITS = 8,
  localparam int BANKS = 2 ** (COLUMN_BITS - 6)
) (
  input  logic [1:0]             clk_lane,
  input  logic [BANKS-1:0]       clk_bank,
  input  logic                   rst_n,
  input  logic                   lane0_valid,
  input  logic [COLUMN_BITS-1:0] lane0_col,
  input  logic [4:0]             lane0_bin,
  input  logic                   lane0_frame,
  input  logic                   lane1_valid,
  input  logic [COLUMN_BITS-1:0] lane1_col,
  input  logic [4:0]             lane1_bin,
  input  logic                   lane1_frame,
  input  logic [BANKS-1:0]       frame_mask [2],
  input  logic [BANKS-1:0]       bank_clearing,
  output logic [1:0]             slot_valid [BANKS],
  output logic [9:0]             slot_address [BANKS][2],
  output logic [1:0]             slot_half [BANKS],
  output logic [1:0]             slot_frame [BANKS],
  output logic [1:0]             lane_masked,
  output logic [BANKS-1:0]       slot_request
);

  localparam int BANK_BITS = COLUMN_BITS - 6;

  logic [1:0]             lane_valid;
  logic [COLUMN_BITS-1:0] lane_col [2];
  logic [4:0]             lane_bin [2];
  logic [1:0]             lane_frame;
  logic [BANK_BITS-1:0]   lane_bank [2];
  logic [1:0]             lane_blocked;

  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_col   = '{lane0_col, lane1_col};
  assign lane_bin   = '{lane0_bin, lane1_bin};
  assign lane_frame = {lane1_frame, lane0_frame};

  // An event whose bank is masked in its own frame, or still clearing, goes no further.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_bank[j]    = lane_col[j][COLUMN_BITS-1:6];
      lane_blocked[j] = frame_mask[lane_frame[j]][lane_bank[j]] || bank_clearing[lane_bank[j]];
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
  // The broadcast from the gate units' output registers to the farthest
  // bank's slots must fit one cycle, as the latency has no edge to spare. Each
  // bank therefore decides entry from its own mask bit and clearing flag, and
  // no bank's flag travels to the root and back within that cycle.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [1:0] enter;

    always_comb begin
      for (int j = 0; j < 2; j++) begin
        enter[j] = lane_valid[j] && (lane_bank[j] == BANK_BITS'(k))
                   && !frame_mask[lane_frame[j]][k] && !bank_clearing[k];
      end
    end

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
