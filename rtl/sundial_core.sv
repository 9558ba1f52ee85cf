// Sundial-TGH core: two event lanes, a histogram bank per 64 columns, fitter and host access
module sundial_core #(
  parameter int COLUMNS      = 256,
  parameter int FITTER_LANES = 4,
  localparam int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic       clk,
  input  logic       ev0_valid,
  input  logic       ev0_ref,
  input  logic [COLUMN_BITS-1:0] ev0_col,
  input  logic [9:0] ev0_ts,
  input  logic       ev1_valid,
  input  logic       ev1_ref,
  input  logic [COLUMN_BITS-1:0] ev1_col,
  input  logic [9:0] ev1_ts,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  input  logic       trst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] status
);

  // sizes that follow the column count
  localparam int BANKS           = COLUMNS / 64;
  localparam int SPECTRUM_MACROS = COLUMNS / 256;
  localparam int BIST_MACROS     = 2 * BANKS + 2 + SPECTRUM_MACROS;
  localparam int SKEW0_BIST      = 2 * BANKS;
  localparam int SKEW1_BIST      = 2 * BANKS + 1;
  localparam int SPECTRUM_BIST   = 2 * BANKS + 2;

  // The 12 fail bits of BIST_RESULT and the 16-bit MBIST register hold the
  // 256-column part's eleven macros. The 512-column part's twenty need the
  // 24-bit register and BIST_RESULT_HI.
  localparam int BIST_RESULT_WIDTH = (BIST_MACROS > 12) ? 24 : 16;

  // part identity
  localparam logic [7:0]  CHIP_ID_HIGH   = (COLUMNS == 512) ? 8'h5E : 8'h5D;
  localparam logic [27:0] IDCODE_PART    = (COLUMNS == 512) ? 28'h5D48001 : 28'h5D47001;
  localparam logic [3:0]  IDCODE_VERSION = (COLUMNS == 512) ? 4'h1 : 4'h5;
  localparam logic [7:0]  ID_REVISION    = (COLUMNS == 512) ? 8'h01 : 8'h05;

  if (COLUMNS != 256 && COLUMNS != 512) begin : g_columns_check
    $error("sundial_core: COLUMNS must be 256 or 512, not %0d", COLUMNS);
  end

  // clocks and resets
  logic       clk_lane0;
  logic       clk_lane1;
  logic [BANKS-1:0] clk_bank;
  logic       clk_tracker;
  logic       clk_fitter;
  logic       clk_bist;
  logic       clk_spi;
  logic       core_rst_n;
  logic       hard_rst_n;
  logic       spi_frame_rst_n;
  logic       spi_command_rst_n;
  logic       tap_clk_rst_n;

  logic       lane0_clock_request;
  logic       lane1_clock_request;
  logic [BANKS-1:0] bank_clock_request;
  logic       gate0_clock_request;
  logic       gate1_clock_request;
  logic [BANKS-1:0] bank_own_request;
  logic [BANKS-1:0] slot_request;
  logic       tracker_clock_request;
  logic       fitter_clock_request;
  logic       bist_clock_request;
  logic       soft_reset;

  sd_clock_reset #(
    .BANKS (BANKS)
  ) u_clkrst (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .trst_n                (trst_n),
    .spi_sclk              (spi_sclk),
    .spi_cs_n              (spi_cs_n),
    .test_mode             (test_mode),
    .soft_reset            (soft_reset),
    .lane0_clock_request   (lane0_clock_request),
    .lane1_clock_request   (lane1_clock_request),
    .bank_clock_request    (bank_clock_request),
    .tracker_clock_request (tracker_clock_request),
    .fitter_clock_request  (fitter_clock_request),
    .bist_clock_request    (bist_clock_request),
    .clk_lane0             (clk_lane0),
    .clk_lane1             (clk_lane1),
    .clk_bank              (clk_bank),
    .clk_tracker           (clk_tracker),
    .clk_fitter            (clk_fitter),
    .clk_bist              (clk_bist),
    .clk_spi               (clk_spi),
    .core_rst_n            (core_rst_n),
    .hard_rst_n            (hard_rst_n),
    .spi_frame_rst_n       (spi_frame_rst_n),
    .spi_command_rst_n     (spi_command_rst_n),
    .tap_clk_rst_n         (tap_clk_rst_n)
  );

  // boundary register and TAP
  logic       bsr_capture;
  logic       bsr_shift;
  logic       bsr_update;
  logic       bsr_extest;
  logic       bsr_tdi;
  logic       bsr_link;
  logic       bsr_tdo;

  logic                         bist_request_toggle;
  logic [BIST_RESULT_WIDTH-1:0] bist_result;

  // revision number from tie cells that a metal change can swap
  logic [3:0] idcode_version;
  logic [7:0] id_revision;

  sd_revision #(
    .IDCODE_VERSION (IDCODE_VERSION),
    .ID_REVISION    (ID_REVISION)
  ) u_revision (
    .idcode_version (idcode_version),
    .id_revision    (id_revision)
  );

  sd_tap #(
    .IDCODE_PART  (IDCODE_PART),
    .MBIST_WIDTH  (BIST_RESULT_WIDTH)
  ) u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .bsr_capture         (bsr_capture),
    .bsr_shift           (bsr_shift),
    .bsr_update          (bsr_update),
    .bsr_extest          (bsr_extest),
    .bsr_tdi             (bsr_tdi),
    .bsr_tdo             (bsr_tdo),
    .bist_request_toggle (bist_request_toggle),
    .bist_result         (bist_result),
    .idcode_version      (idcode_version)
  );

  // event receivers; the boundary register runs tdi, lane 1, clk cell, lane 0, tdo
  logic       rx0_valid;
  logic       rx0_ref;
  logic [COLUMN_BITS-1:0] rx0_col;
  logic [9:0] rx0_ts;
  logic       rx1_valid;
  logic       rx1_ref;
  logic [COLUMN_BITS-1:0] rx1_col;
  logic [9:0] rx1_ts;

  sd_event_rx #(
    .COLUMN_BITS   (COLUMN_BITS),
    .OBSERVE_CLOCK (1)
  ) u_rx0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pin_valid   (ev0_valid),
    .pin_ref     (ev0_ref),
    .pin_col     (ev0_col),
    .pin_ts      (ev0_ts),
    .test_mode   (test_mode),
    .tck         (tck),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_extest  (bsr_extest),
    .bsr_si      (bsr_link),
    .bsr_so      (bsr_tdo),
    .ev_valid    (rx0_valid),
    .ev_ref      (rx0_ref),
    .ev_col      (rx0_col),
    .ev_ts       (rx0_ts)
  );

  sd_event_rx #(
    .COLUMN_BITS   (COLUMN_BITS),
    .OBSERVE_CLOCK (0)
  ) u_rx1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pin_valid   (ev1_valid),
    .pin_ref     (ev1_ref),
    .pin_col     (ev1_col),
    .pin_ts      (ev1_ts),
    .test_mode   (test_mode),
    .tck         (tck),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_extest  (bsr_extest),
    .bsr_si      (bsr_tdi),
    .bsr_so      (bsr_link),
    .ev_valid    (rx1_valid),
    .ev_ref      (rx1_ref),
    .ev_col      (rx1_col),
    .ev_ts       (rx1_ts)
  );

  // settings from the register file
  logic        lane0_enable;
  logic        lane1_enable;
  logic        ready;
  logic [12:0] edges [33];
  logic        collect_buffer;
  logic [BANKS-1:0] frame_mask [2];
  logic        track_enable;
  logic [3:0]  epoch_log2;
  logic [2:0]  filter_shift;
  logic [9:0]  centroid_init;
  logic        centroid_init_load;

  // pulse tracker
  logic [9:0]  centroid;
  logic        centroid_load;

  sd_pulse_tracker u_tracker (
    .clk                (clk_tracker),
    .rst_n              (core_rst_n),
    .lane0_ref_valid    (rx0_valid & rx0_ref & lane0_enable & ready),
    .lane0_ts           (rx0_ts),
    .lane1_ref_valid    (rx1_valid & rx1_ref & lane1_enable & ready),
    .lane1_ts           (rx1_ts),
    .track_enable       (track_enable),
    .epoch_log2         (epoch_log2),
    .filter_shift       (filter_shift),
    .centroid_init      (centroid_init),
    .centroid_init_load (centroid_init_load),
    .centroid           (centroid),
    .centroid_load      (centroid_load),
    .clock_request      (tracker_clock_request)
  );

  // gate units with their skew tables
  logic       gate0_valid;
  logic [COLUMN_BITS-1:0] gate0_col;
  logic [4:0] gate0_bin;
  logic       gate0_frame;
  logic       gate0_gated;
  logic       gate1_valid;
  logic [COLUMN_BITS-1:0] gate1_col;
  logic [4:0] gate1_bin;
  logic       gate1_frame;
  logic       gate1_gated;

  logic [1:0]  table_request;
  logic        table_write;
  logic [COLUMN_BITS-1:0] table_address;
  logic [15:0] table_write_data;
  logic [15:0] table_read_data [2];
  logic [1:0]  table_done;

  logic                   bist_run;
  logic [BIST_MACROS-1:0] bist_fail;
  logic [BIST_MACROS-1:0] bist_done;

  sd_gate_unit #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_gate0 (
    .clk              (clk_lane0),
    .clk_free         (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (rx0_valid & ~rx0_ref & lane0_enable & ready),
    .in_col           (rx0_col),
    .in_ts            (rx0_ts),
    .centroid         (centroid),
    .centroid_load    (centroid_load),
    .edges            (edges),
    .collect_buffer   (collect_buffer),
    .out_valid        (gate0_valid),
    .out_col          (gate0_col),
    .out_bin          (gate0_bin),
    .out_frame        (gate0_frame),
    .out_gated        (gate0_gated),
    .table_request    (table_request[0]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[0]),
    .table_done       (table_done[0]),
    .bist_run         (bist_run),
    .bist_fail        (bist_fail[SKEW0_BIST]),
    .bist_done        (bist_done[SKEW0_BIST]),
    .clock_request    (gate0_clock_request)
  );

  sd_gate_unit #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_gate1 (
    .clk              (clk_lane1),
    .clk_free         (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (rx1_valid & ~rx1_ref & lane1_enable & ready),
    .in_col           (rx1_col),
    .in_ts            (rx1_ts),
    .centroid         (centroid),
    .centroid_load    (centroid_load),
    .edges            (edges),
    .collect_buffer   (collect_buffer),
    .out_valid        (gate1_valid),
    .out_col          (gate1_col),
    .out_bin          (gate1_bin),
    .out_frame        (gate1_frame),
    .out_gated        (gate1_gated),
    .table_request    (table_request[1]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[1]),
    .table_done       (table_done[1]),
    .bist_run         (bist_run),
    .bist_fail        (bist_fail[SKEW1_BIST]),
    .bist_done        (bist_done[SKEW1_BIST]),
    .clock_request    (gate1_clock_request)
  );

  // broadcast to the banks
  logic [BANKS-1:0] bank_clearing;
  logic [1:0]       slot_valid   [BANKS];
  logic [9:0]       slot_address [BANKS][2];
  logic [1:0]       slot_half    [BANKS];
  logic [1:0]       slot_frame   [BANKS];
  logic [1:0]       lane_masked;

  sd_hist_xbar #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_xbar (
    .clk_lane      ({clk_lane1, clk_lane0}),
    .clk_bank      (clk_bank),
    .rst_n         (core_rst_n),
    .lane0_valid   (gate0_valid),
    .lane0_col     (gate0_col),
    .lane0_bin     (gate0_bin),
    .lane0_frame   (gate0_frame),
    .lane1_valid   (gate1_valid),
    .lane1_col     (gate1_col),
    .lane1_bin     (gate1_bin),
    .lane1_frame   (gate1_frame),
    .frame_mask    (frame_mask),
    .bank_clearing (bank_clearing),
    .slot_valid    (slot_valid),
    .slot_address  (slot_address),
    .slot_half     (slot_half),
    .slot_frame    (slot_frame),
    .lane_masked   (lane_masked),
    .slot_request  (slot_request)
  );

  // The crossbar's registers run on the lane and bank clocks.
  assign lane0_clock_request = gate0_clock_request | lane_masked[0];
  assign lane1_clock_request = gate1_clock_request | lane_masked[1];
  assign bank_clock_request  = bank_own_request | slot_request;

  // histogram banks
  logic [1:0]       bank_accepted [BANKS];
  logic [1:0]       bank_lost     [BANKS];
  logic [BANKS-1:0] bank_old_busy;
  logic [BANKS-1:0] clear_one;
  logic             clear_one_buffer;
  logic [BANKS-1:0] drain_valid;
  logic [9:0]       drain_address [BANKS];
  logic [BANKS-1:0] drain_buffer;
  logic [BANKS-1:0] drain_data_valid;
  logic [31:0]      drain_data    [BANKS];

  sd_hist_bank u_bank0 (
    .clk               (clk_bank[0]),
    .clk_free          (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slot_valid        (slot_valid[0]),
    .slot_address      (slot_address[0]),
    .slot_half         (slot_half[0]),
    .slot_frame        (slot_frame[0]),
    .accepted          (bank_accepted[0]),
    .lost              (bank_lost[0]),
    .collect_buffer    (collect_buffer),
    .old_busy          (bank_old_busy[0]),
    .clear_one         (clear_one[0]),
    .clear_one_buffer  (clear_one_buffer),
    .clearing          (bank_clearing[0]),
    .drain_valid       (drain_valid[0]),
    .drain_address     (drain_address[0]),
    .drain_buffer      (drain_buffer[0]),
    .drain_data_valid  (drain_data_valid[0]),
    .drain_data        (drain_data[0]),
    .bist_run          (bist_run),
    .bist_fail         (bist_fail[1:0]),
    .bist_done         (bist_done[1:0]),
    .clock_request     (bank_own_request[0])
  );

  sd_hist_bank u_bank1 (
    .clk               (clk_bank[1]),
    .clk_free          (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slot_valid        (slot_valid[1]),
    .slot_address      (slot_address[1]),
    .slot_half         (slot_half[1]),
    .slot_frame        (slot_frame[1]),
    .accepted          (bank_accepted[1]),
    .lost              (bank_lost[1]),
    .collect_buffer    (collect_buffer),
    .old_busy          (bank_old_busy[1]),
    .clear_one         (clear_one[1]),
    .clear_one_buffer  (clear_one_buffer),
    .clearing          (bank_clearing[1]),
    .drain_valid       (drain_valid[1]),
    .drain_address     (drain_address[1]),
    .drain_buffer      (drain_buffer[1]),
    .drain_data_valid  (drain_data_valid[1]),
    .drain_data        (drain_data[1]),
    .bist_run          (bist_run),
    .bist_fail         (bist_fail[3:2]),
    .bist_done         (bist_done[3:2]),
    .clock_request     (bank_own_request[1])
  );

  sd_hist_bank u_bank2 (
    .clk               (clk_bank[2]),
    .clk_free          (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slot_valid        (slot_valid[2]),
    .slot_address      (slot_address[2]),
    .slot_half         (slot_half[2]),
    .slot_frame        (slot_frame[2]),
    .accepted          (bank_accepted[2]),
    .lost              (bank_lost[2]),
    .collect_buffer    (collect_buffer),
    .old_busy          (bank_old_busy[2]),
    .clear_one         (clear_one[2]),
    .clear_one_buffer  (clear_one_buffer),
    .clearing          (bank_clearing[2]),
    .drain_valid       (drain_valid[2]),
    .drain_address     (drain_address[2]),
    .drain_buffer      (drain_buffer[2]),
    .drain_data_valid  (drain_data_valid[2]),
    .drain_data        (drain_data[2]),
    .bist_run          (bist_run),
    .bist_fail         (bist_fail[5:4]),
    .bist_done         (bist_done[5:4]),
    .clock_request     (bank_own_request[2])
  );

  sd_hist_bank u_bank3 (
    .clk               (clk_bank[3]),
    .clk_free          (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slot_valid        (slot_valid[3]),
    .slot_address      (slot_address[3]),
    .slot_half         (slot_half[3]),
    .slot_frame        (slot_frame[3]),
    .accepted          (bank_accepted[3]),
    .lost              (bank_lost[3]),
    .collect_buffer    (collect_buffer),
    .old_busy          (bank_old_busy[3]),
    .clear_one         (clear_one[3]),
    .clear_one_buffer  (clear_one_buffer),
    .clearing          (bank_clearing[3]),
    .drain_valid       (drain_valid[3]),
    .drain_address     (drain_address[3]),
    .drain_buffer      (drain_buffer[3]),
    .drain_data_valid  (drain_data_valid[3]),
    .drain_data        (drain_data[3]),
    .bist_run          (bist_run),
    .bist_fail         (bist_fail[7:6]),
    .bist_done         (bist_done[7:6]),
    .clock_request     (bank_own_request[3])
  );

  // Banks 4 to 7 of the 512-column part. Banks 0 to 3 keep their released
  // names, since the equivalence with the released RTL pairs their
  // registers by name.
  if (BANKS == 8) begin : g_upper
    sd_hist_bank u_bank4 (
      .clk               (clk_bank[4]),
      .clk_free          (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .slot_valid        (slot_valid[4]),
      .slot_address      (slot_address[4]),
      .slot_half         (slot_half[4]),
      .slot_frame        (slot_frame[4]),
      .accepted          (bank_accepted[4]),
      .lost              (bank_lost[4]),
      .collect_buffer    (collect_buffer),
      .old_busy          (bank_old_busy[4]),
      .clear_one         (clear_one[4]),
      .clear_one_buffer  (clear_one_buffer),
      .clearing          (bank_clearing[4]),
      .drain_valid       (drain_valid[4]),
      .drain_address     (drain_address[4]),
      .drain_buffer      (drain_buffer[4]),
      .drain_data_valid  (drain_data_valid[4]),
      .drain_data        (drain_data[4]),
      .bist_run          (bist_run),
      .bist_fail         (bist_fail[9:8]),
      .bist_done         (bist_done[9:8]),
      .clock_request     (bank_own_request[4])
    );

    sd_hist_bank u_bank5 (
      .clk               (clk_bank[5]),
      .clk_free          (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .slot_valid        (slot_valid[5]),
      .slot_address      (slot_address[5]),
      .slot_half         (slot_half[5]),
      .slot_frame        (slot_frame[5]),
      .accepted          (bank_accepted[5]),
      .lost              (bank_lost[5]),
      .collect_buffer    (collect_buffer),
      .old_busy          (bank_old_busy[5]),
      .clear_one         (clear_one[5]),
      .clear_one_buffer  (clear_one_buffer),
      .clearing          (bank_clearing[5]),
      .drain_valid       (drain_valid[5]),
      .drain_address     (drain_address[5]),
      .drain_buffer      (drain_buffer[5]),
      .drain_data_valid  (drain_data_valid[5]),
      .drain_data        (drain_data[5]),
      .bist_run          (bist_run),
      .bist_fail         (bist_fail[11:10]),
      .bist_done         (bist_done[11:10]),
      .clock_request     (bank_own_request[5])
    );

    sd_hist_bank u_bank6 (
      .clk               (clk_bank[6]),
      .clk_free          (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .slot_valid        (slot_valid[6]),
      .slot_address      (slot_address[6]),
      .slot_half         (slot_half[6]),
      .slot_frame        (slot_frame[6]),
      .accepted          (bank_accepted[6]),
      .lost              (bank_lost[6]),
      .collect_buffer    (collect_buffer),
      .old_busy          (bank_old_busy[6]),
      .clear_one         (clear_one[6]),
      .clear_one_buffer  (clear_one_buffer),
      .clearing          (bank_clearing[6]),
      .drain_valid       (drain_valid[6]),
      .drain_address     (drain_address[6]),
      .drain_buffer      (drain_buffer[6]),
      .drain_data_valid  (drain_data_valid[6]),
      .drain_data        (drain_data[6]),
      .bist_run          (bist_run),
      .bist_fail         (bist_fail[13:12]),
      .bist_done         (bist_done[13:12]),
      .clock_request     (bank_own_request[6])
    );

    sd_hist_bank u_bank7 (
      .clk               (clk_bank[7]),
      .clk_free          (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .slot_valid        (slot_valid[7]),
      .slot_address      (slot_address[7]),
      .slot_half         (slot_half[7]),
      .slot_frame        (slot_frame[7]),
      .accepted          (bank_accepted[7]),
      .lost              (bank_lost[7]),
      .collect_buffer    (collect_buffer),
      .old_busy          (bank_old_busy[7]),
      .clear_one         (clear_one[7]),
      .clear_one_buffer  (clear_one_buffer),
      .clearing          (bank_clearing[7]),
      .drain_valid       (drain_valid[7]),
      .drain_address     (drain_address[7]),
      .drain_buffer      (drain_buffer[7]),
      .drain_data_valid  (drain_data_valid[7]),
      .drain_data        (drain_data[7]),
      .bist_run          (bist_run),
      .bist_fail         (bist_fail[15:14]),
      .bist_done         (bist_done[15:14]),
      .clock_request     (bank_own_request[7])
    );
  end

  // fitter and spectrum store
  logic        fit_start;
  logic [7:0]  fit_weight [32];
  logic [4:0]  fit_gate_first;
  logic [4:0]  fit_gate_last;
  logic [BANKS-1:0] fit_mask;
  logic        fit_buffer;
  logic        fit_busy;
  logic        fit_done;
  logic        spectrum_write;
  logic [COLUMN_BITS-1:0] spectrum_write_address;
  logic [47:0] spectrum_write_data;
  logic        spectrum_write_ready;
  logic        spectrum_read;
  logic [COLUMN_BITS-1:0] spectrum_read_address;
  logic [47:0] spectrum_read_data;
  logic        spectrum_read_done;

  sd_fitter #(
    .LANES       (FITTER_LANES),
    .BANKS       (BANKS),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_fitter (
    .clk              (clk_fitter),
    .clk_free         (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start            (fit_start),
    .weight           (fit_weight),
    .gate_first       (fit_gate_first),
    .gate_last        (fit_gate_last),
    .mask             (fit_mask),
    .buffer           (fit_buffer),
    .bank_old_busy    (bank_old_busy),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_buffer     (drain_buffer),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .spectrum_write   (spectrum_write),
    .spectrum_address (spectrum_write_address),
    .spectrum_data    (spectrum_write_data),
    .spectrum_ready   (spectrum_write_ready),
    .busy             (fit_busy),
    .done             (fit_done),
    .clock_request    (fitter_clock_request)
  );

  sd_spectrum_store #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_spectrum (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write         (spectrum_write),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .write_ready   (spectrum_write_ready),
    .read          (spectrum_read),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data),
    .read_done     (spectrum_read_done),
    .bist_run      (bist_run),
    .bist_fail     (bist_fail[SPECTRUM_BIST +: SPECTRUM_MACROS]),
    .bist_done     (bist_done[SPECTRUM_BIST +: SPECTRUM_MACROS])
  );

  // host interface
  logic        command_toggle;
  logic [1:0]  command_kind;
  logic [15:0] command_address;
  logic [15:0] command_data;
  logic [15:0] response_data;

  sd_spi_target u_spi (
    .clk_spi         (clk_spi),
    .frame_rst_n     (spi_frame_rst_n),
    .command_rst_n   (spi_command_rst_n),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .command_toggle  (command_toggle),
    .command_kind    (command_kind),
    .command_address (command_address),
    .command_data    (command_data),
    .response_data   (response_data)
  );

  logic bist_busy;
  logic bist_ending;
  logic bist_starting;
  logic lane_enabling;
  logic drain_busy;
  logic swap_pending;

  sd_regfile #(
    .COLUMN_BITS       (COLUMN_BITS),
    .BANKS             (BANKS),
    .BIST_RESULT_WIDTH (BIST_RESULT_WIDTH),
    .CHIP_ID_HIGH      (CHIP_ID_HIGH)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .hard_rst_n            (hard_rst_n),
    .test_mode             (test_mode),
    .command_toggle        (command_toggle),
    .command_kind          (command_kind),
    .command_address       (command_address),
    .command_data          (command_data),
    .response_data         (response_data),
    .soft_reset            (soft_reset),
    .lane0_enable          (lane0_enable),
    .lane1_enable          (lane1_enable),
    .lane_enabling         (lane_enabling),
    .ready                 (ready),
    .edges                 (edges),
    .collect_buffer        (collect_buffer),
    .frame_mask            (frame_mask),
    .track_enable          (track_enable),
    .epoch_log2            (epoch_log2),
    .filter_shift          (filter_shift),
    .centroid_init         (centroid_init),
    .centroid_init_load    (centroid_init_load),
    .centroid              (centroid),
    .lane0_gated           (gate0_gated),
    .lane1_gated           (gate1_gated),
    .lane_masked           (lane_masked),
    .lane0_ref             (rx0_valid & rx0_ref & lane0_enable & ready),
    .lane1_ref             (rx1_valid & rx1_ref & lane1_enable & ready),
    .bank_accepted         (bank_accepted),
    .bank_lost             (bank_lost),
    .bank_clearing         (bank_clearing),
    .clear_one             (clear_one),
    .clear_one_buffer      (clear_one_buffer),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data),
    .table_done            (table_done),
    .fit_start             (fit_start),
    .fit_weight            (fit_weight),
    .fit_gate_first        (fit_gate_first),
    .fit_gate_last         (fit_gate_last),
    .fit_mask              (fit_mask),
    .fit_buffer            (fit_buffer),
    .fit_busy              (fit_busy),
    .fit_done              (fit_done),
    .spectrum_read         (spectrum_read),
    .spectrum_read_address (spectrum_read_address),
    .spectrum_read_data    (spectrum_read_data),
    .spectrum_read_done    (spectrum_read_done),
    .bist_busy             (bist_busy),
    .bist_ending           (bist_ending),
    .bist_starting         (bist_starting),
    .bist_result           (bist_result),
    .id_revision           (id_revision),
    .drain_busy            (drain_busy),
    .swap_pending          (swap_pending)
  );

  // memory BIST controller
  sd_mbist_ctrl #(
    .MACROS       (BIST_MACROS),
    .RESULT_WIDTH (BIST_RESULT_WIDTH)
  ) u_mbist (
    .clk                 (clk_bist),
    .clk_free            (clk),
    .rst_n               (tap_clk_rst_n),
    .core_rst_n          (core_rst_n),
    .request_toggle      (bist_request_toggle),
    .lanes_idle          (~lane0_enable & ~lane1_enable),
    .lanes_enabling      (lane_enabling),
    .core_idle           (ready & ~fit_busy),
    .engine_fail         (bist_fail),
    .engine_done         (bist_done),
    .run                 (bist_run),
    .busy                (bist_busy),
    .ending              (bist_ending),
    .refused             (),
    .starting            (bist_starting),
    .result              (bist_result),
    .clock_request       (bist_clock_request)
  );

  // status pins and scan outputs
  logic [3:0] scan_out;

  sd_scan_tail u_scan_tail (
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  sd_status u_status (
    .clk          (clk),
    .hard_rst_n   (hard_rst_n),
    .ready        (ready),
    .drain_busy   (drain_busy),
    .swap_pending (swap_pending),
    .test_mode    (test_mode),
    .scan_out     (scan_out),
    .status       (status)
  );

endmodule
