// The register file executes host commands on the register map, the skew
// tables and the spectrum store. A command from the SPI target is copied when
// its synchronized toggle differs from the toggle last seen, and executed at
// the next edge outside the core reset. The hand-over, the response and the
// soft reset generator run on the hard reset, so a soft reset neither loses
// nor repeats a command.
module sd_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hard_rst_n,
  input  logic        test_mode,

  input  logic        command_toggle,
  input  logic [1:0]  command_kind,
  input  logic [15:0] command_address,
  input  logic [15:0] command_data,
  output logic [15:0] response_data,
  output logic        soft_reset,

  output logic        lane0_enable,
  output logic        lane1_enable,
  output logic        lane_enabling,
  output logic        ready,
  output logic [12:0] edges [33],
  output logic        collect_buffer,
  output logic [3:0]  frame_mask [2],
  output logic        track_enable,
  output logic [3:0]  epoch_log2,
  output logic [2:0]  filter_shift,
  output logic [9:0]  centroid_init,
  output logic        centroid_init_load,
  input  logic [9:0]  centroid,

  input  logic        lane0_gated,
  input  logic        lane1_gated,
  input  logic [1:0]  lane_masked,
  input  logic        lane0_ref,
  input  logic        lane1_ref,
  input  logic [1:0]  bank_accepted [4],
  input  logic [1:0]  bank_lost [4],

  input  logic [3:0]  bank_clearing,
  output logic [3:0]  clear_one,
  output logic        clear_one_buffer,

  output logic [1:0]  table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic [15:0] table_read_data [2],
  input  logic [1:0]  table_done,

  output logic        fit_start,
  output logic [7:0]  fit_weight [32],
  output logic [4:0]  fit_gate_first,
  output logic [4:0]  fit_gate_last,
  output logic [3:0]  fit_mask,
  output logic        fit_buffer,
  input  logic        fit_busy,
  input  logic        fit_done,

  output logic        spectrum_read,
  output logic [7:0]  spectrum_read_address,
  input  logic [47:0] spectrum_read_data,
  input  logic        spectrum_read_done,

  input  logic        bist_busy,
  input  logic        bist_ending,
  input  logic        bist_starting,
  input  logic [15:0] bist_result,
  input  logic [7:0]  id_revision,

  output logic        drain_busy,
  output logic        swap_pending
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_BAD   = 2'd2;
  localparam logic [1:0] KIND_NEXT  = 2'd3;

  // the low byte comes from the revision ties (sd_revision)
  localparam logic [7:0] CHIP_ID_HIGH = 8'h5D;

  localparam logic [6:0] ADDRESS_ID             = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL           = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND        = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS         = 7'h03;
  localparam logic [6:0] ADDRESS_FLAGS          = 7'h04;
  localparam logic [6:0] ADDRESS_FRAME_LEN_LO   = 7'h05;
  localparam logic [6:0] ADDRESS_FRAME_LEN_HI   = 7'h06;
  localparam logic [6:0] ADDRESS_FRAME_COUNT    = 7'h07;
  localparam logic [6:0] ADDRESS_SPECTRUM_FRAME = 7'h08;
  localparam logic [6:0] ADDRESS_BANK_MASK      = 7'h09;
  localparam logic [6:0] ADDRESS_BANK_MASK_NOW  = 7'h0A;
  localparam logic [6:0] ADDRESS_GATE_WINDOW    = 7'h0B;
  localparam logic [6:0] ADDRESS_TRK_CTRL       = 7'h0C;
  localparam logic [6:0] ADDRESS_CENTROID_INIT  = 7'h0D;
  localparam logic [6:0] ADDRESS_CENTROID       = 7'h0E;
  localparam logic [6:0] ADDRESS_BIST_RESULT    = 7'h0F;
  localparam logic [6:0] ADDRESS_COUNTERS       = 7'h10;
  localparam logic [6:0] ADDRESS_EDGES          = 7'h20;
  localparam logic [6:0] ADDRESS_WEIGHTS        = 7'h60;

  localparam int COUNTERS = 5;
  localparam int EDGES    = 33;

  // command hand-over
  logic        clk_command;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        capture;
  logic        host_valid;
  logic [1:0]  host_kind;
  logic [15:0] address;
  logic [15:0] host_data;
  logic        take;

  sd_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (clk),
    .rst_n (hard_rst_n),
    .d     (command_toggle),
    .q     (toggle_sync)
  );

  // The core reset is read as a level here, so that a command which arrives
  // while the core is held waits and runs at the first edge after the release.
  assign capture = toggle_sync != toggle_seen && !host_valid;
  assign take = host_valid && rst_n && !soft_reset;

  always_ff @(posedge clk_command or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      toggle_seen <= 1'b0;
      host_valid <= 1'b0;
      host_kind <= KIND_WRITE;
      address <= 16'd0;
      host_data <= 16'd0;
    end else if (capture) begin
      toggle_seen <= toggle_sync;
      host_valid <= 1'b1;
      host_kind <= command_kind;
      address <= command_address;
      host_data <= command_data;
    end else if (take) begin
      host_valid <= 1'b0;
    end
  end

  // address decode
  logic        host_write;
  logic        host_read;
  logic        host_bad;
  logic        host_read_next;
  logic        low_page;
  logic        is_counter;
  logic        is_edge;
  logic        is_weight;
  logic        is_table;
  logic        is_spectrum;
  logic        in_map;
  logic [6:0]  edge_offset;
  logic [5:0]  setting_index;
  logic [2:0]  counter_index;
  logic        table_lane;
  logic        table_lane_enabled;
  logic        table_blocked;
  logic        bist_blocked;
  logic [1:0]  spectrum_part;

  assign host_write = take && host_kind == KIND_WRITE;
  assign host_read = take && host_kind[0];
  assign host_bad = take && host_kind == KIND_BAD;
  assign host_read_next = take && host_kind == KIND_NEXT;

  assign low_page = address[15:7] == 9'd0;
  assign is_counter = low_page && address[6:0] >= ADDRESS_COUNTERS && address[6:0] < ADDRESS_COUNTERS + 7'(2 * COUNTERS);
  assign edge_offset = address[6:0] - ADDRESS_EDGES;
  assign is_edge = low_page && address[6:0] >= ADDRESS_EDGES && edge_offset < 7'(EDGES);
  assign is_weight = low_page && address[6:5] == ADDRESS_WEIGHTS[6:5];
  assign is_table = address[15:9] == 7'b0001_000;
  assign is_spectrum = address[15:10] == 6'b0010_00;
  assign in_map = (low_page && address[6:4] == 3'b000) || is_counter || is_edge || is_weight
                  || is_table || is_spectrum;

  assign setting_index = is_edge ? edge_offset[5:0] : {1'b0, address[4:0]};
  assign counter_index = address[3:1];
  assign table_lane = address[8];
  assign table_lane_enabled = table_lane ? lane1_enable : lane0_enable;

  // A BIST holds every macro from the edge that starts it, so an access taken
  // in that cycle is refused as well as one taken while it runs.
  assign bist_blocked = bist_busy || bist_starting;
  assign table_blocked = table_lane_enabled || bist_blocked;
  assign spectrum_part = address[1:0];

  // writes
  logic control_write;
  logic command_register_write;
  logic swap_command;
  logic clear_counters;
  logic clear_flags;
  logic soft_reset_start;

  assign control_write = host_write && low_page;
  assign command_register_write = control_write && address[6:0] == ADDRESS_COMMAND;
  assign swap_command = command_register_write && host_data[0];
  assign clear_counters = command_register_write && host_data[1];
  assign clear_flags = command_register_write && host_data[2];
  assign soft_reset_start = command_register_write && host_data[15];

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      lane0_enable <= 1'b0;
      lane1_enable <= 1'b0;
    end else if (control_write && address[6:0] == ADDRESS_CTRL) begin
      lane0_enable <= host_data[0];
      lane1_enable <= host_data[1];
    end
  end

  // Revision 3: a CTRL write that enables a lane refuses a BIST request
  // taken in the same cycle, so that no BIST starts with a lane enabled.
  assign lane_enabling = control_write && address[6:0] == ADDRESS_CTRL && host_data[1:0] != 2'b00;

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      epoch_log2 <= 4'd4;
      filter_shift <= 3'd2;
    end else if (control_write && address[6:0] == ADDRESS_TRK_CTRL) begin
      track_enable <= host_data[0];
      epoch_log2 <= host_data[7:4];
      filter_shift <= host_data[10:8];
    end
  end

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      centroid_init <= 10'd0;
    end else if (control_write && address[6:0] == ADDRESS_CENTROID_INIT) begin
      centroid_init <= host_data[9:0];
    end
  end

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      centroid_init_load <= 1'b0;
    end else begin
      centroid_init_load <= control_write
                            && (address[6:0] == ADDRESS_CENTROID_INIT || address[6:0] == ADDRESS_TRK_CTRL);
    end
  end

  // soft reset
  logic [2:0] soft_reset_count;

  always_ff @(posedge clk_command or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      soft_reset <= 1'b0;
      soft_reset_count <= 3'd0;
    end else if (soft_reset_start) begin
      soft_reset <= 1'b1;
      soft_reset_count <= 3'd0;
    end else if (soft_reset) begin
      soft_reset_count <= soft_reset_count + 3'd1;
      if (soft_reset_count == 3'd7) begin
        soft_reset <= 1'b0;
      end
    end
  end

  // frames
  logic [31:0] frame_len;
  logic [3:0]  bank_mask;
  logic [4:0]  gate_first;
  logic [4:0]  gate_last;
  logic [12:0] edge_shadow [33];
  logic [7:0]  weight_shadow [32];
  logic [15:0] frame_count;
  logic [15:0] spectrum_frame;

  sd_frame_ctrl u_frame (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .frame_len_low_write  (control_write && address[6:0] == ADDRESS_FRAME_LEN_LO),
    .frame_len_high_write (control_write && address[6:0] == ADDRESS_FRAME_LEN_HI),
    .bank_mask_write      (control_write && address[6:0] == ADDRESS_BANK_MASK),
    .gate_window_write    (control_write && address[6:0] == ADDRESS_GATE_WINDOW),
    .edge_write           (host_write && is_edge),
    .weight_write         (host_write && is_weight),
    .setting_index        (setting_index),
    .setting_data         (host_data),
    .swap_command         (swap_command),
    .frame_len            (frame_len),
    .bank_mask            (bank_mask),
    .gate_first           (gate_first),
    .gate_last            (gate_last),
    .edge_shadow          (edge_shadow),
    .weight_shadow        (weight_shadow),
    .frame_count          (frame_count),
    .spectrum_frame       (spectrum_frame),
    .edges                (edges),
    .collect_buffer       (collect_buffer),
    .frame_mask           (frame_mask),
    .bank_clearing        (bank_clearing),
    .clear_one            (clear_one),
    .clear_one_buffer     (clear_one_buffer),
    .fit_start            (fit_start),
    .fit_weight           (fit_weight),
    .fit_gate_first       (fit_gate_first),
    .fit_gate_last        (fit_gate_last),
    .fit_mask             (fit_mask),
    .fit_buffer           (fit_buffer),
    .fit_busy             (fit_busy),
    .bist_blocked         (bist_blocked),
    .fit_done             (fit_done),
    .drain_busy           (drain_busy),
    .swap_pending         (swap_pending)
  );

  // counters
  logic [31:0] count [5];
  logic        event_lost;
  logic [15:0] count_high [5];

  sd_event_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clear         (clear_counters),
    .bank_accepted (bank_accepted),
    .bank_lost     (bank_lost),
    .lane0_gated   (lane0_gated),
    .lane1_gated   (lane1_gated),
    .lane_masked   (lane_masked),
    .lane0_ref     (lane0_ref),
    .lane1_ref     (lane1_ref),
    .count         (count),
    .event_lost    (event_lost)
  );

  // A read of a low word keeps the high word of the same cycle, so that the
  // high word read next pairs with it.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count_high
    always_ff @(posedge clk_command or negedge rst_n) begin
      if (!rst_n) begin
        count_high[i] <= 16'd0;
      end else if (host_read && is_counter && !address[0] && counter_index == 3'(i)) begin
        count_high[i] <= count[i][31:16];
      end
    end
  end

  // ready: 1 once the banks are cleared after a reset of the clk domain,
  // while no BIST has run since that reset. BUSY covers a run, bist_ending
  // the cycle after its last edge and DONE the time after that, until the
  // reset.
  logic clear_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_finished <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (bank_clearing == 4'd0) begin
        clear_finished <= 1'b1;
      end
      ready <= (clear_finished || bank_clearing == 4'd0) && !bist_busy && !bist_ending && !bist_result[14];
    end
  end

  // flags
  logic [3:0] flags;
  logic       table_refused;
  logic       spectrum_read_taken;
  logic       spectrum_refused;
  logic       address_missed;
  logic [1:0] read_address_missed;
  logic [1:0] read_table_refused;

  assign table_refused = (host_write || host_read) && is_table && table_blocked;
  assign address_missed = (host_write || host_read) && !in_map;

  // Revision 3: a SPECTRUM part 0 read, which reads the store, is refused
  // while a BIST holds the macros or starts. It sets TABLE_REFUSED through
  // the same read pipeline as a table read, and it loads no response, so
  // the host reads the word of the read before it. The netlists' response
  // mux leaves a part 0 read's immediate value free, so a response of 0
  // would take a spare gate on each of the 16 response bits.
  assign spectrum_read_taken = host_read && is_spectrum && spectrum_part == 2'd0;
  assign spectrum_refused = spectrum_read_taken && bist_blocked;

  // A read burst fetches ahead, and a fetched word that the host never shifts
  // out must leave no flag. The SPI target fetches word n + 1 at the edge where
  // the host samples the last bit of word n - 1, so a read's flags wait for the
  // second fetch after it in the same frame.
  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      read_address_missed <= 2'b00;
      read_table_refused <= 2'b00;
    end else if (take) begin
      read_address_missed <= {host_read_next && read_address_missed[0], host_read && address_missed};
      read_table_refused <= {host_read_next && read_table_refused[0], host_read && table_refused || spectrum_refused};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else if (clear_flags) begin
      flags <= 4'd0;
    end else begin
      flags[0] <= flags[0] || event_lost;
      flags[1] <= flags[1] || (host_write && table_refused) || (host_read_next && read_table_refused[1]);
      flags[2] <= flags[2] || host_bad;
      flags[3] <= flags[3] || (host_write && address_missed) || (host_read_next && read_address_missed[1]);
    end
  end

  // skew tables
  logic table_start;
  logic table_read_pending;

  assign table_start = (host_write || host_read) && is_table && !table_blocked;

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 2'b00;
      table_write <= 1'b0;
      table_address <= 8'd0;
      table_write_data <= 16'd0;
    end else begin
      table_request <= {table_start && table_lane, table_start && !table_lane};
      if (table_start) begin
        table_write <= host_write;
        table_address <= address[7:0];
        table_write_data <= host_data;
      end
    end
  end

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      table_read_pending <= 1'b0;
    end else if (table_start && host_read) begin
      table_read_pending <= 1'b1;
    end else if (table_done != 2'b00) begin
      table_read_pending <= 1'b0;
    end
  end

  // spectrum store
  logic        spectrum_start;
  logic        spectrum_read_pending;
  logic [31:0] spectrum_high;

  assign spectrum_start = spectrum_read_taken && !bist_blocked;

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_read <= 1'b0;
      spectrum_read_address <= 8'd0;
      spectrum_read_pending <= 1'b0;
    end else begin
      spectrum_read <= spectrum_start;
      if (spectrum_start) begin
        spectrum_read_address <= address[9:2];
        spectrum_read_pending <= 1'b1;
      end else if (spectrum_read_done) begin
        spectrum_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_high <= 32'd0;
    end else if (spectrum_read_pending && spectrum_read_done) begin
      spectrum_high <= spectrum_read_data[47:16];
    end
  end

  // register read
  logic [15:0] counter_value;
  logic [12:0] edge_value;
  logic [7:0]  weight_value;

  always_comb begin
    counter_value = 16'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 3'(i)) begin
        counter_value = address[0] ? count_high[i] : count[i][15:0];
      end
    end
  end

  always_comb begin
    edge_value = 13'd0;
    for (int i = 0; i < EDGES; i++) begin
      if (setting_index == 6'(i)) begin
        edge_value = edge_shadow[i];
      end
    end
  end

  assign weight_value = weight_shadow[setting_index[4:0]];

  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (is_counter) begin
      read_value = counter_value;
    end else if (is_edge) begin
      read_value = {{3{edge_value[12]}}, edge_value};
    end else if (is_weight) begin
      read_value = {8'd0, weight_value};
    end else if (is_spectrum) begin
      case (spectrum_part)
        2'd1: read_value = spectrum_high[15:0];
        2'd2: read_value = spectrum_high[31:16];
        default: read_value = 16'd0;
      endcase
    end else if (low_page) begin
      case (address[6:0])
        ADDRESS_ID:             read_value = {CHIP_ID_HIGH, id_revision};
        ADDRESS_CTRL:           read_value = {14'd0, lane1_enable, lane0_enable};
        ADDRESS_STATUS:         read_value = {11'd0, bist_busy, collect_buffer, swap_pending, drain_busy, ready};
        ADDRESS_FLAGS:          read_value = {12'd0, flags};
        ADDRESS_FRAME_LEN_LO:   read_value = frame_len[15:0];
        ADDRESS_FRAME_LEN_HI:   read_value = frame_len[31:16];
        ADDRESS_FRAME_COUNT:    read_value = frame_count;
        ADDRESS_SPECTRUM_FRAME: read_value = spectrum_frame;
        ADDRESS_BANK_MASK:      read_value = {12'd0, bank_mask};
        ADDRESS_BANK_MASK_NOW:  read_value = {12'd0, frame_mask[collect_buffer]};
        ADDRESS_GATE_WINDOW:    read_value = {3'd0, gate_last, 3'd0, gate_first};
        ADDRESS_TRK_CTRL:       read_value = {5'd0, filter_shift, epoch_log2, 3'd0, track_enable};
        ADDRESS_CENTROID_INIT:  read_value = {6'd0, centroid_init};
        ADDRESS_CENTROID:       read_value = {6'd0, centroid};
        ADDRESS_BIST_RESULT:    read_value = bist_result;
        default:                read_value = 16'd0;
      endcase
    end
  end

  // response
  // The response changes only when a read completes, which is long before the
  // SPI target samples it 8 SPI periods after the request.
  logic immediate_read;
  logic table_response;
  logic spectrum_response;

  assign immediate_read = host_read && !(is_table && !table_blocked) && !spectrum_read_taken;
  assign table_response = table_read_pending && table_done != 2'b00;
  assign spectrum_response = spectrum_read_pending && spectrum_read_done;

  always_ff @(posedge clk_command or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      response_data <= 16'd0;
    end else if (immediate_read) begin
      response_data <= read_value;
    end else if (table_response) begin
      response_data <= table_done[1] ? table_read_data[1] : table_read_data[0];
    end else if (spectrum_response) begin
      response_data <= spectrum_read_data[15:0];
    end
  end

  // command clock
  // The host side takes its clock from a gate that is open from a new toggle
  // until the command's pulses have fallen and its response is loaded. Only
  // the synchronizer, the flags and ready run on the free clock.
  logic command_busy;

  assign command_busy = toggle_sync != toggle_seen || host_valid || soft_reset || centroid_init_load
                        || table_request != 2'b00 || table_read_pending || spectrum_read || spectrum_read_pending;

  sd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_busy),
    .test_enable (test_mode),
    .gated_clk   (clk_command)
  );

  // hazards
  // The pending flags are cleared by rst_n and the held command by hard_rst_n,
  // so the checks on them start once the reset they need has fallen. The
  // simulator clears the registers at those falling edges. Synthesis drops
  // the flags.
  logic reset_seen = 1'b0;
  logic hard_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(negedge hard_rst_n) begin
    hard_reset_seen <= 1'b1;
  end

  // A read must be answered within 30 cycles of its toggle. It is taken three
  // or four cycles after the toggle, and the table and the spectrum store
  // answer in a few cycles, so a read still waiting after 8 is a fault. Both
  // samples must follow the first reset and read rst_n high.
  read_answered_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    $past(reset_seen, 8) && $past(rst_n, 8) && rst_n
    |-> !(table_read_pending && $past(table_read_pending, 8))
    && !(spectrum_read_pending && $past(spectrum_read_pending, 8)));

  // The response is compared only between two samples that both saw
  // hard_rst_n high. Until the first reset its synchronizer starts at any
  // value, so it can read high at the first edge, which has no earlier sample,
  // or clear the response one edge before it reads high again.
  response_stable_until_read: assert property (@(posedge clk) disable iff (!hard_rst_n)
    hard_rst_n && $past(hard_rst_n) && !$past(immediate_read || table_response || spectrum_response)
    |-> $stable(response_data));

  one_take_per_toggle: assert property (@(posedge clk) disable iff (!hard_rst_n)
    take |=> !take);

  no_command_while_pending: assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen && hard_reset_seen && rst_n && take |-> !table_read_pending && !spectrum_read_pending);

endmodule
