// IEEE 1149.1 test access port: controller, instruction register, bypass,
// IDCODE and MBIST data registers. The boundary register itself sits in the
// event receivers, and this module only sequences it. The controller moves on
// the rising tck edge, while the current instruction, tdo and the MBIST request
// toggle change on the falling edge, as do the boundary cells' update stages.
module sd_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_extest,
  output logic        bsr_tdi,
  input  logic        bsr_tdo,
  output logic        bist_request_toggle,
  input  logic [15:0] bist_result,
  input  logic [3:0]  idcode_version
);

  // version field from the revision ties (sd_revision), the rest fixed
  localparam logic [27:0] IDCODE_PART = 28'h5D47001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;

  localparam logic [3:0] OP_EXTEST = 4'b0000;
  localparam logic [3:0] OP_IDCODE = 4'b0001;
  localparam logic [3:0] OP_SAMPLE = 4'b0010;
  localparam logic [3:0] OP_MBIST = 4'b1000;

  // Test-Logic-Reset is code 0, and IDCODE is the instruction with no select
  // flop set, so that every TAP flop resets to 0. The kit has no plain flop
  // with a set, and synthesis would otherwise keep such a flop inverted.
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e state;
  tap_state_e next_state;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction shift register
  logic [3:0] ir_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Keep the current instruction decoded in its own flops, so that the EXTEST
  // select reaching the boundary muxes comes straight from a flop and cannot
  // glitch while another instruction is loaded during event traffic.
  logic select_extest;
  logic select_sample;
  logic select_mbist;
  logic select_bypass;
  logic select_boundary;
  logic select_idcode;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_extest <= 1'b0;
      select_sample <= 1'b0;
      select_mbist <= 1'b0;
      select_bypass <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      select_extest <= 1'b0;
      select_sample <= 1'b0;
      select_mbist <= 1'b0;
      select_bypass <= 1'b0;
    end else if (state == UPDATE_IR) begin
      select_extest <= ir_shift == OP_EXTEST;
      select_sample <= ir_shift == OP_SAMPLE;
      select_mbist <= ir_shift == OP_MBIST;
      select_bypass <= ir_shift != OP_EXTEST && ir_shift != OP_SAMPLE && ir_shift != OP_MBIST
                       && ir_shift != OP_IDCODE;
    end
  end

  assign select_boundary = select_extest | select_sample;
  assign select_idcode = ~(select_boundary | select_mbist | select_bypass);

  // boundary register control
  assign bsr_capture = (state == CAPTURE_DR) & select_boundary;
  assign bsr_shift = (state == SHIFT_DR) & select_boundary;
  assign bsr_update = (state == UPDATE_DR) & select_boundary;
  assign bsr_extest = select_extest;
  assign bsr_tdi = tdi;

  // bypass, IDCODE and MBIST registers
  logic        bypass_q;
  logic [31:0] idcode_q;
  logic [15:0] mbist_q;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_bypass) begin
      bypass_q <= 1'b0;
    end else if (state == SHIFT_DR && select_bypass) begin
      bypass_q <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_idcode) begin
      idcode_q <= {idcode_version, IDCODE_PART};
    end else if (state == SHIFT_DR && select_idcode) begin
      idcode_q <= {tdi, idcode_q[31:1]};
    end
  end

  // bist_result is held by the clk domain while DONE, so it is sampled here
  // without a synchronizer. A capture during a run may mix two cycles.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_mbist) begin
      mbist_q <= bist_result;
    end else if (state == SHIFT_DR && select_mbist) begin
      mbist_q <= {tdi, mbist_q[15:1]};
    end
  end

  // The request toggle is reset by trst_n alone. Test-Logic-Reset leaves it,
  // so a request already made is neither lost nor replayed by the TMS reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist && mbist_q[0]) begin
      bist_request_toggle <= ~bist_request_toggle;
    end
  end

  // tdo on the falling edge
  logic data_out;

  always_comb begin
    if (select_boundary) begin
      data_out = bsr_tdo;
    end else if (select_idcode) begin
      data_out = idcode_q[0];
    end else if (select_mbist) begin
      data_out = mbist_q[0];
    end else begin
      data_out = bypass_q;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_out;
      end
    end
  end

endmodule
