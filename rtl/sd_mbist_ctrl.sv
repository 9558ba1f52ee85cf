// Memory BIST controller. A request arrives from the TAP as a toggle, which we
// synchronize on the free-running clock and compare with the seen flop. A
// request that is taken starts a run if both lanes are disabled, the core is
// idle and no run is going on, and is refused otherwise. The run is held for
// every engine until all are done, and then the fail vector becomes the result.
// The result holds BUSY, DONE, PASS and REFUSED above the fail bits.
module sd_mbist_ctrl #(
  parameter int MACROS       = 11,
  parameter int RESULT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        request_toggle,
  input  logic        lanes_idle,
  input  logic        lanes_enabling,
  input  logic        core_idle,
  input  logic [MACROS-1:0] engine_fail,
  input  logic [MACROS-1:0] engine_done,
  output logic        run,
  output logic        busy,
  output logic        ending,
  output logic        refused,
  output logic        starting,
  output logic [RESULT_WIDTH-1:0] result,
  output logic        clock_request
);

  localparam int FAIL_WIDTH = RESULT_WIDTH - 4;

  // request crossing from tck
  logic request_sync;
  logic seen;
  logic accepting;
  logic pending;
  logic take;

  sd_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // A request made while the core is in reset waits for the reset to end,
  // because the run and result flops could not record it.
  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign pending = request_sync ^ seen;
  assign take = pending & accepting;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (take) begin
      seen <= request_sync;
    end
  end

  // run and result
  logic        start;
  logic        finish;
  logic        done;
  logic        pass;
  logic [MACROS-1:0] fail;

  logic        accept;

  // A CTRL write that enables a lane in the accepting cycle refuses the
  // request. The register file's refusals keep to the request alone: in
  // that cycle the write is the command taken, so no access meets them.
  assign accept = take & ~run & lanes_idle & core_idle;
  assign start = accept & ~lanes_enabling;
  assign finish = run & (&engine_done);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else if (start) begin
      run <= 1'b1;
      pass <= 1'b0;
      fail <= '0;
    end else if (finish) begin
      run <= 1'b0;
      pass <= ~(|engine_fail);
      fail <= engine_fail;
    end
  end

  // DONE rises one edge after the run falls and the verdict loads, so a TAP
  // capture that meets the edge raising DONE finds PASS and the fail bits
  // already settled. ending is 1 in the cycle between those two edges, when
  // neither BUSY nor DONE shows that a run took place; the register file's
  // READY reads it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ending <= 1'b0;
      done <= 1'b0;
    end else begin
      ending <= finish;
      if (ending) begin
        done <= 1'b1;
      end else if (start) begin
        done <= 1'b0;
      end
    end
  end

  // The gated clock must tick at the edge that takes a request, at every
  // edge of a run and at the one that raises DONE, since these flops change
  // only then.
  assign clock_request = take | run | ending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refused <= 1'b0;
    end else if (start) begin
      refused <= 1'b0;
    end else if (take) begin
      refused <= 1'b1;
    end
  end

  assign busy = run;
  assign starting = accept;
  assign result = {run, done, pass, refused, FAIL_WIDTH'(fail)};

endmodule
