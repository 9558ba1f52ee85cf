// Gate unit: skew and centroid correction, then binning, for one lane
//
// An event captured at edge e reads its column's skew at e+1. At e+2 we
// register t = ts - skew - centroid, taking the centroid from the local copy,
// and at e+3 the bin stage registers the count of EDGE[1..31] <= t, or a gated
// pulse when t lies outside EDGE[0] <= t < EDGE[32]. Host table accesses use
// the same macro port while the lane is disabled, and the BIST engine takes
// the macro over while bist_run is 1.
module sd_gate_unit (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [7:0]  in_col,
  input  logic [9:0]  in_ts,
  input  logic [9:0]  centroid,
  input  logic        centroid_load,
  input  logic [12:0] edges [33],
  input  logic        collect_buffer,
  output logic        out_valid,
  output logic [7:0]  out_col,
  output logic [4:0]  out_bin,
  output logic        out_frame,
  output logic        out_gated,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_write_data,
  output logic [15:0] table_read_data,
  output logic        table_done,
  input  logic        bist_run,
  output logic        bist_fail,
  output logic        bist_done,
  output logic        clock_request
);

  // BIST engine
  logic        bist_busy;
  logic        bist_hold;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [15:0] bist_write_data;
  logic [15:0] ram_read_data;

  // The engine gates the free-running clock itself, so that its registers sit
  // no deeper in the clock tree than the unit's own.
  sd_mbist_engine #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (16),
    .PORTS         (1)
  ) u_bist (
    .clk            (clk_free),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run            (bist_run),
    .busy           (bist_busy),
    .bist_enable    (bist_enable),
    .port_a_enable  (bist_memory_enable),
    .port_a_write   (bist_write),
    .port_a_read    (bist_read),
    .port_a_address (bist_address),
    .port_a_data    (bist_write_data),
    .port_b_enable  (),
    .port_b_read    (),
    .port_b_address (),
    .read_data      (ram_read_data),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  assign bist_hold = bist_run | bist_busy;

  // skew table port
  logic       event_read;
  logic       table_access;
  logic       ram_read;
  logic       ram_write;
  logic [7:0] ram_address;

  // Functional accesses stop while the engine holds the macro, so that BIST_EN
  // never changes next to one. The register file refuses every table access
  // from the cycle that starts a run to the one where the run ends, and the
  // engine has dropped BIST_EN two cycles before that, so a table access may
  // go on while the engine winds down.
  assign event_read   = in_valid & ~bist_hold;
  assign table_access = table_request & ~bist_run;
  assign ram_read     = event_read | (table_access & ~table_write);
  assign ram_write    = table_access & table_write;
  assign ram_address  = table_request ? table_address : in_col;

  sd_sram_1p256x16 u_skew (
    .clk                (clk),
    .read               (ram_read),
    .write              (ram_write),
    .address            (ram_address),
    .write_data         (table_write_data),
    .read_data          (ram_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // centroid copy
  logic [9:0] centroid_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_copy <= '0;
    end else if (centroid_load) begin
      centroid_copy <= centroid;
    end
  end

  // lookup stage, edge e+1
  logic       lookup_valid;
  logic [7:0] lookup_col;
  logic [9:0] lookup_ts;
  logic       table_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      lookup_valid  <= event_read;
      table_pending <= table_request;
    end
  end

  // Each stage's data registers have a gate of their own on the free-running
  // clock, opened by the stage's load. Under the lane clock they would see
  // every edge that any stage needs, which at half rate is nearly all of them.
  logic clk_lookup;

  sd_clock_gate u_lookup_gate (
    .clk         (clk_free),
    .enable      (event_read),
    .test_enable (test_mode),
    .gated_clk   (clk_lookup)
  );

  always_ff @(posedge clk_lookup) begin
    lookup_col <= in_col;
    lookup_ts  <= in_ts;
  end

  // correction stage, edge e+2
  logic [12:0] before_skew;
  logic [12:0] skew;
  logic [12:0] corrected;
  logic        correct_valid;
  logic [7:0]  correct_col;
  logic [12:0] correct_time;

  // The centroid is taken off first so that only one adder follows the
  // macro's clock-to-output, which is about 5.2 ns at the slow corner.
  assign before_skew = {3'b000, lookup_ts} - {3'b000, centroid_copy};
  assign skew        = {ram_read_data[11], ram_read_data[11:0]};
  assign corrected   = before_skew - skew;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      table_done    <= 1'b0;
    end else begin
      correct_valid <= lookup_valid;
      table_done    <= table_pending;
    end
  end

  // The gate keeps a multiplexer off the macro path.
  logic clk_correct;
  logic clk_table_read;

  sd_clock_gate u_correct_gate (
    .clk         (clk_free),
    .enable      (lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (clk_correct)
  );

  always_ff @(posedge clk_correct) begin
    correct_col  <= lookup_col;
    correct_time <= corrected;
  end

  sd_clock_gate u_table_read_gate (
    .clk         (clk_free),
    .enable      (table_pending),
    .test_enable (test_mode),
    .gated_clk   (clk_table_read)
  );

  always_ff @(posedge clk_table_read) begin
    table_read_data <= ram_read_data;
  end

  // bin stage, edge e+3
  logic [32:0] reached;
  logic        in_window;
  logic [4:0]  bin;

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      reached[i] = $signed(correct_time) >= $signed(edges[i]);
    end
  end

  assign in_window = reached[0] & ~reached[32];

  sd_bin_count u_count (
    .reached (reached[31:1]),
    .bin     (bin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_gated <= 1'b0;
    end else begin
      out_valid <= correct_valid & in_window;
      out_gated <= correct_valid & ~in_window;
    end
  end

  logic clk_out;

  sd_clock_gate u_out_gate (
    .clk         (clk_free),
    .enable      (correct_valid),
    .test_enable (test_mode),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_col   <= correct_col;
    out_bin   <= bin;
    out_frame <= collect_buffer;
  end

  // lane clock
  assign clock_request = in_valid | table_request | centroid_load | bist_hold | lookup_valid | table_pending
                       | correct_valid | table_done | out_valid | out_gated;

  // macro rules

  // Both rules are sampled on the free-running clock. The lane clock can stay
  // off through a whole reset, and $past on it then compares a value from
  // before the reset with one after it. Every macro access also requests the
  // lane clock, so the lane clock has an edge wherever these see an access.
  // A rule judges a sample only when it and the one before it follow the
  // first falling edge of rst_n and both read rst_n high. Until that edge
  // rst_n may read high, and at the edge that releases the reset the disable
  // already sees rst_n high while the sample is from the reset.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // The valid flops of a stage load on the lane clock, so every stage load
  // must also request it.
  stage_load_requests_lane_clock: assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(reset_seen) && $past(rst_n) && rst_n && (event_read || lookup_valid || correct_valid || table_pending)
    |-> clock_request);

  one_port_user: assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(reset_seen) && $past(rst_n) && rst_n && in_valid |-> !table_request);

  // The datasheet allows BIST_EN to change only with both ports idle in the
  // cycle before and the cycle after the change.
  bist_enable_idle: assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(reset_seen) && $past(rst_n) && rst_n && (bist_enable != $past(bist_enable)) |->
    !ram_read && !ram_write && !bist_memory_enable && !$past(ram_read) && !$past(ram_write)
    && !$past(bist_memory_enable));

endmodule
