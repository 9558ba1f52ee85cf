// Histogram bank: 64 columns x 32 bins of 16 bits in two frame buffers
//
// Events from the crossbar wait in a queue that takes both slots in a cycle.
// The head reads its word on port B of its own frame's buffer, the word is
// registered, and the next cycle adds one to the selected half with
// saturation and writes the whole word back on port A. The two words written
// last are kept with their (frame, word) key and replace the macro's data
// for a read that they would make stale, so hits on one word never stall.
// The same macros are cleared after reset and on request, drained by the
// fitter with a zero written behind each word, and tested by a BIST engine.
module sd_hist_bank (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  slot_valid,
  input  logic [9:0]  slot_address [2],
  input  logic [1:0]  slot_half,
  input  logic [1:0]  slot_frame,
  output logic [1:0]  accepted,
  output logic [1:0]  lost,
  input  logic        collect_buffer,
  output logic        old_busy,
  input  logic        clear_one,
  input  logic        clear_one_buffer,
  output logic        clearing,
  input  logic        drain_valid,
  input  logic [9:0]  drain_address,
  input  logic        drain_buffer,
  output logic        drain_data_valid,
  output logic [31:0] drain_data,
  input  logic        bist_run,
  output logic [1:0]  bist_fail,
  output logic [1:0]  bist_done,
  output logic        clock_request
);

  localparam int DEPTH = 8;
  localparam logic [9:0] LAST_WORD = 10'h3FF;

  // queue entry: frame, half, word address
  logic [11:0] push_entry [2];
  logic [11:0] head_entry;
  logic [11:0] queue_entries [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic        queue_any;
  logic [1:0]  queue_accepted;
  logic [1:0]  queue_lost;
  logic        pop;
  logic        ready;
  logic        bist_hold;

  logic        head_frame;
  logic [9:0]  head_address;

  // read, increment and bypass stages
  logic        read_valid;
  logic        read_frame;
  logic        read_half;
  logic [9:0]  read_address;
  logic        newer_hit;
  logic        older_hit;

  logic        increment_valid;
  logic        increment_frame;
  logic        increment_half;
  logic [9:0]  increment_address;
  logic        increment_newer;
  logic        increment_older;
  logic [31:0] read_data [2];
  logic [31:0] macro_data [2];
  logic [1:0]  read_issued;
  logic [31:0] source_word;
  logic [15:0] low_count;
  logic [15:0] high_count;
  logic [31:0] merged_word;

  logic        newer_valid;
  logic        newer_frame;
  logic [9:0]  newer_address;
  logic [31:0] newer_word;
  logic        older_valid;
  logic [31:0] older_word;

  // clear and drain
  logic        clear_active;
  logic [1:0]  clear_target;
  logic [9:0]  clear_address;
  logic        clear_step;
  logic        drain_pending;
  logic        drain_pending_buffer;
  logic [9:0]  drain_pending_address;
  logic        drain_data_buffer;

  // macro pins
  logic [1:0]  event_read;
  logic [1:0]  drain_read;
  logic [1:0]  read_enable;
  logic [9:0]  read_port_address [2];
  logic [1:0]  increment_write;
  logic [1:0]  drain_write;
  logic [1:0]  clear_write;
  logic [1:0]  write_enable;
  logic [9:0]  write_port_address [2];
  logic [31:0] write_port_data [2];

  // queue
  assign push_entry[0] = {slot_frame[0], slot_half[0], slot_address[0]};
  assign push_entry[1] = {slot_frame[1], slot_half[1], slot_address[1]};
  assign ready         = !clear_active && !bist_hold;

  sd_bank_queue #(
    .WIDTH (12),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (slot_valid),
    .push_entry  (push_entry),
    .accepted    (queue_accepted),
    .lost        (queue_lost),
    .ready       (ready),
    .head_entry  (head_entry),
    .pop         (pop),
    .any_valid   (queue_any),
    .entry_valid (queue_valid),
    .entries     (queue_entries)
  );

  assign head_frame   = head_entry[11];
  assign head_address = head_entry[9:0];

  // The counters sit far from the banks, so the pulses leave from registers.
  // An accepted or lost event leaves the queue busy, which keeps the clock
  // running for the edge that ends the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 2'b00;
      lost     <= 2'b00;
    end else begin
      accepted <= queue_accepted;
      lost     <= queue_lost;
    end
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_frame   <= head_frame;
      read_half    <= head_entry[10];
      read_address <= head_address;
    end
  end

  // The word being merged now is written at the next edge and the word in
  // the newer stage was written at this one, so neither is in the data that
  // the macro returns for this read.
  assign newer_hit = increment_valid && (increment_frame == read_frame) && (increment_address == read_address);
  assign older_hit = newer_valid && (newer_frame == read_frame) && (newer_address == read_address);

  // increment stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_valid <= 1'b0;
      read_issued     <= 2'b00;
    end else begin
      increment_valid <= read_valid;
      read_issued     <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      increment_frame   <= read_frame;
      increment_half    <= read_half;
      increment_address <= read_address;
      increment_newer   <= newer_hit;
      increment_older   <= older_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_issued[b]) begin
        macro_data[b] <= read_data[b];
      end
    end
  end

  // Both halves are counted up at once and the half is chosen last, so the
  // wide half select stays off the carry path of this one-cycle loop.
  always_comb begin
    if (increment_newer) begin
      source_word = newer_word;
    end else if (increment_older) begin
      source_word = older_word;
    end else begin
      source_word = macro_data[increment_frame];
    end
    low_count   = source_word[15:0] + {15'd0, !(&source_word[15:0])};
    high_count  = source_word[31:16] + {15'd0, !(&source_word[31:16])};
    merged_word = increment_half ? {high_count, source_word[15:0]} : {source_word[31:16], low_count};
  end

  // bypass stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      newer_valid <= increment_valid;
      older_valid <= newer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (increment_valid) begin
      newer_frame   <= increment_frame;
      newer_address <= increment_address;
      newer_word    <= merged_word;
    end
    if (newer_valid) begin
      older_word <= newer_word;
    end
  end

  // clear after reset and on request
  assign clearing = clear_active || clear_one;
  assign clear_step = clear_active && !bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_target  <= 2'b11;
      clear_address <= '0;
    end else if (clear_one) begin
      clear_active  <= 1'b1;
      clear_target  <= {clear_one_buffer, !clear_one_buffer};
      clear_address <= '0;
    end else if (clear_step) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == LAST_WORD) begin
        clear_active <= 1'b0;
      end
    end
  end

  // drain with a zero written behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending    <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_pending    <= drain_valid && !bist_hold;
      drain_data_valid <= drain_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drain_pending_buffer  <= drain_buffer;
      drain_pending_address <= drain_address;
    end
    if (drain_pending) begin
      drain_data_buffer <= drain_pending_buffer;
    end
  end

  assign drain_data = macro_data[drain_data_buffer];

  // port use per buffer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      event_read[b]        = pop && (head_frame == b[0]);
      drain_read[b]        = drain_valid && !bist_hold && (drain_buffer == b[0]);
      read_enable[b]       = event_read[b] || drain_read[b];
      read_port_address[b] = drain_read[b] ? drain_address : head_address;

      increment_write[b]   = increment_valid && (increment_frame == b[0]);
      drain_write[b]       = drain_pending && (drain_pending_buffer == b[0]);
      clear_write[b]       = clear_step && clear_target[b];
      write_enable[b]      = increment_write[b] || drain_write[b] || clear_write[b];
      if (increment_write[b]) begin
        write_port_address[b] = increment_address;
      end else if (drain_write[b]) begin
        write_port_address[b] = drain_pending_address;
      end else begin
        write_port_address[b] = clear_address;
      end
      write_port_data[b] = increment_write[b] ? merged_word : 32'd0;
    end
  end

  // macros and their BIST engine
  logic        bist_enable;
  logic        bist_write_enable;
  logic [9:0]  bist_write_address;
  logic [31:0] bist_write_data;
  logic        bist_read_enable;
  logic [9:0]  bist_read_address;
  logic        bist_finished;

  sd_sram_2p1024x32 u_buf0 (
    .clk                (clk),
    .write_enable       (write_enable[0]),
    .write_address      (write_port_address[0]),
    .write_data         (write_port_data[0]),
    .read_enable        (read_enable[0]),
    .read_address       (read_port_address[0]),
    .read_data          (read_data[0]),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  sd_sram_2p1024x32 u_buf1 (
    .clk                (clk),
    .write_enable       (write_enable[1]),
    .write_address      (write_port_address[1]),
    .write_data         (write_port_data[1]),
    .read_enable        (read_enable[1]),
    .read_address       (read_port_address[1]),
    .read_data          (read_data[1]),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  // The engine gates the free-running clock itself, so that its registers sit
  // no deeper in the clock tree than the unit's own.
  sd_mbist_engine #(
    .ADDRESS_WIDTH (10),
    .DATA_WIDTH    (32),
    .PORTS         (2),
    .MACROS        (2)
  ) u_bist (
    .clk            (clk_free),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run            (bist_run),
    .busy           (bist_hold),
    .bist_enable    (bist_enable),
    .port_a_enable  (bist_write_enable),
    .port_a_write   (),
    .port_a_read    (),
    .port_a_address (bist_write_address),
    .port_a_data    (bist_write_data),
    .port_b_enable  (bist_read_enable),
    .port_b_read    (),
    .port_b_address (bist_read_address),
    .read_data      ({read_data[1], read_data[0]}),
    .done           (bist_finished),
    .fail           (bist_fail)
  );

  assign bist_done = {2{bist_finished}};

  // frame bookkeeping
  always_comb begin
    old_busy = (read_valid && (read_frame != collect_buffer))
            || (increment_valid && (increment_frame != collect_buffer));
    for (int j = 0; j < 2; j++) begin
      old_busy = old_busy || (slot_valid[j] && (slot_frame[j] != collect_buffer));
    end
    for (int i = 0; i < DEPTH; i++) begin
      old_busy = old_busy || (queue_valid[i] && (queue_entries[i][11] != collect_buffer));
    end
  end

  assign clock_request = (|slot_valid) || queue_any || read_valid || increment_valid
                      || newer_valid || older_valid || clearing || drain_valid
                      || drain_pending || drain_data_valid || bist_run || bist_hold;

  // Checks start at the first falling edge of rst_n, where the simulator
  // clears the registers, so that no power-up value is judged. Synthesis drops
  // the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // A word read while port A writes it is stale, so its data must come from
  // the bypass. The drain and the increment never share a buffer.
  for (genvar b = 0; b < 2; b++) begin : g_check
    logic read_meets_write;
    logic stale_read;
    logic stale_data;
    logic data_used;

    assign read_meets_write = read_enable[b] && write_enable[b]
                           && (read_port_address[b] == write_port_address[b]);
    assign data_used = (increment_valid && (increment_frame == b) && !increment_newer && !increment_older)
                    || (drain_data_valid && (drain_data_buffer == b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale_read <= 1'b0;
        stale_data <= 1'b0;
      end else begin
        stale_read <= read_meets_write;
        stale_data <= stale_read;
      end
    end

    read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen && rst_n |-> !(stale_data && data_used));
    drain_meets_event : assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen && rst_n |-> !(event_read[b] && drain_read[b]));
    increment_meets_clear : assert property (@(posedge clk) disable iff (!rst_n)
      reset_seen && rst_n |-> !(clear_active && clear_target[b] && (increment_write[b] || drain_write[b] || drain_read[b])));
  end

endmodule
