// March C- engine for MACROS equal macros on their BIST pins (reads on port B, or on A when PORTS is 1)
//
// While run is 1 the engine switches the macros to their BIST pins and runs
// up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0 over every word,
// one operation a cycle, then holds done, with a fail bit for each macro, until
// run falls. The holder ties BIST_BM to all ones, feeds the raw DOUT of each
// macro's read port to its slice of read_data, keeps its clock running while
// run or busy is 1 and starts no functional access while busy is 1. BIST_EN
// rises four cycles after busy, so functional accesses may go on until two
// cycles after busy rises, and it falls two cycles after the last BIST access,
// with an idle cycle after each change. The engine's own clock gate is open
// only while run or busy is 1, so an idle engine takes no edges.
module sd_mbist_engine #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int DATA_WIDTH    = 32,
  parameter int PORTS         = 2,
  parameter int MACROS        = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     run,
  output logic                     busy,
  output logic                     bist_enable,
  output logic                     port_a_enable,
  output logic                     port_a_write,
  output logic                     port_a_read,
  output logic [ADDRESS_WIDTH-1:0] port_a_address,
  output logic [DATA_WIDTH-1:0]    port_a_data,
  output logic                     port_b_enable,
  output logic                     port_b_read,
  output logic [ADDRESS_WIDTH-1:0] port_b_address,
  input  logic [MACROS*DATA_WIDTH-1:0] read_data,
  output logic                     done,
  output logic [MACROS-1:0]        fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    LEAVE,
    DRAIN,
    OFF,
    FINISHED
  } state_t;

  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [ADDRESS_WIDTH-1:0] ENTER_WAIT = 3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                   state;
  logic                     run_seen;
  logic [2:0]               element;
  logic                     second;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     read_issued;
  logic                     read_expect;
  logic                     check_valid;
  logic                     check_expect;
  logic [MACROS*DATA_WIDTH-1:0] check_data;
  logic [MACROS-1:0]        error;

  // operation of the current cycle
  logic down;
  logic two_operations;
  logic do_read;
  logic do_write;
  logic write_value;
  logic element_end;

  always_comb begin
    down           = (element == 3'd3) || (element == 3'd4);
    two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    do_read        = (state == MARCH) && (element != 3'd0) && !second;
    do_write       = (state == MARCH) && ((element == 3'd0) || second);
    write_value    = element[0];
    element_end    = (!two_operations || second) && (address == (down ? '0 : LAST_ADDRESS));
  end

  // engine clock
  logic clk_engine;

  sd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | busy),
    .test_enable (test_mode),
    .gated_clk   (clk_engine)
  );

  // The run level comes from the controller across the die, so it is
  // registered before it steers the address counter.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

  // sequence
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      bist_enable <= 1'b0;
      element     <= 3'd0;
      second      <= 1'b0;
      address     <= '0;
    end else begin
      case (state)
        IDLE: begin
          address <= '0;
          if (run_seen) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          if (address == ENTER_WAIT) begin
            state       <= SETTLE;
            bist_enable <= 1'b1;
          end else begin
            address <= address + 1'b1;
          end
        end
        SETTLE: begin
          element <= 3'd0;
          second  <= 1'b0;
          address <= '0;
          state   <= MARCH;
        end
        MARCH: begin
          if (!run_seen) begin
            state <= LEAVE;
          end else if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= LEAVE;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2) || (element == 3'd3) ? LAST_ADDRESS : '0;
            end
          end
        end
        LEAVE: begin
          state <= DRAIN;
        end
        DRAIN: begin
          state       <= OFF;
          bist_enable <= 1'b0;
        end
        OFF: begin
          state <= run_seen ? FINISHED : IDLE;
        end
        FINISHED: begin
          if (!run_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read check, one cycle behind the macro's output register
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_expect  <= 1'b0;
      check_valid  <= 1'b0;
      check_expect <= 1'b0;
      error        <= '0;
    end else begin
      read_issued  <= do_read;
      read_expect  <= !element[0];
      check_valid  <= read_issued;
      check_expect <= read_expect;
      for (int m = 0; m < MACROS; m++) begin
        if (state == ENTER) begin
          error[m] <= 1'b0;
        end else if (check_valid && (check_data[m*DATA_WIDTH +: DATA_WIDTH] != {DATA_WIDTH{check_expect}})) begin
          error[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (read_issued) begin
      check_data <= read_data;
    end
  end

  // macro pins
  always_comb begin
    port_a_write   = do_write;
    port_a_address = address;
    port_a_data    = {DATA_WIDTH{write_value}};
    if (PORTS == 1) begin
      port_a_enable  = do_write || do_read;
      port_a_read    = do_read;
      port_b_enable  = 1'b0;
      port_b_read    = 1'b0;
      port_b_address = '0;
    end else begin
      port_a_enable  = do_write;
      port_a_read    = 1'b0;
      port_b_enable  = do_read;
      port_b_read    = do_read;
      port_b_address = address;
    end
  end

  assign busy = (state != IDLE) || run_seen;
  assign done = (state == FINISHED);
  assign fail = (state == FINISHED) ? error : '0;

endmodule
