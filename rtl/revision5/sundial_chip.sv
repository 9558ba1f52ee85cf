// Sundial-TGH chip: pad ring around the core
module sundial_chip (
  input  logic       clk,
  input  logic       ev0_valid,
  input  logic       ev0_ref,
  input  logic [7:0] ev0_col,
  input  logic [9:0] ev0_ts,
  input  logic       ev1_valid,
  input  logic       ev1_ref,
  input  logic [7:0] ev1_col,
  input  logic [9:0] ev1_ts,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] status
);

  logic       core_clk;
  logic       core_ev0_valid;
  logic       core_ev0_ref;
  logic [7:0] core_ev0_col;
  logic [9:0] core_ev0_ts;
  logic       core_ev1_valid;
  logic       core_ev1_ref;
  logic [7:0] core_ev1_col;
  logic [9:0] core_ev1_ts;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_spi_miso_en;
  logic       core_tck;
  logic       core_tms;
  logic       core_tdi;
  logic       core_tdo;
  logic       core_tdo_en;
  logic       core_trst_n;
  logic       core_rst_n;
  logic       core_test_mode;
  logic       core_scan_en;
  logic [3:0] core_scan_in;
  logic [3:0] core_status;

  sundial_core u_core (
    .clk         (core_clk),
    .ev0_valid   (core_ev0_valid),
    .ev0_ref     (core_ev0_ref),
    .ev0_col     (core_ev0_col),
    .ev0_ts      (core_ev0_ts),
    .ev1_valid   (core_ev1_valid),
    .ev1_ref     (core_ev1_ref),
    .ev1_col     (core_ev1_col),
    .ev1_ts      (core_ev1_ts),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_en (core_spi_miso_en),
    .tck         (core_tck),
    .tms         (core_tms),
    .tdi         (core_tdi),
    .tdo         (core_tdo),
    .tdo_en      (core_tdo_en),
    .trst_n      (core_trst_n),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .status      (core_status)
  );

  // west side
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIn pad_ev0_valid (.pad(ev0_valid), .p2c(core_ev0_valid));
  (* keep *) sg13g2_IOPadIn pad_ev0_ref (.pad(ev0_ref), .p2c(core_ev0_ref));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_7 (.pad(ev0_col[7]), .p2c(core_ev0_col[7]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_6 (.pad(ev0_col[6]), .p2c(core_ev0_col[6]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_5 (.pad(ev0_col[5]), .p2c(core_ev0_col[5]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_4 (.pad(ev0_col[4]), .p2c(core_ev0_col[4]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_3 (.pad(ev0_col[3]), .p2c(core_ev0_col[3]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_2 (.pad(ev0_col[2]), .p2c(core_ev0_col[2]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_1 (.pad(ev0_col[1]), .p2c(core_ev0_col[1]));
  (* keep *) sg13g2_IOPadIn pad_ev0_col_0 (.pad(ev0_col[0]), .p2c(core_ev0_col[0]));
  (* keep *) sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_9 (.pad(ev0_ts[9]), .p2c(core_ev0_ts[9]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_8 (.pad(ev0_ts[8]), .p2c(core_ev0_ts[8]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_7 (.pad(ev0_ts[7]), .p2c(core_ev0_ts[7]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_6 (.pad(ev0_ts[6]), .p2c(core_ev0_ts[6]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_5 (.pad(ev0_ts[5]), .p2c(core_ev0_ts[5]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_4 (.pad(ev0_ts[4]), .p2c(core_ev0_ts[4]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_3 (.pad(ev0_ts[3]), .p2c(core_ev0_ts[3]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_2 (.pad(ev0_ts[2]), .p2c(core_ev0_ts[2]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_1 (.pad(ev0_ts[1]), .p2c(core_ev0_ts[1]));
  (* keep *) sg13g2_IOPadIn pad_ev0_ts_0 (.pad(ev0_ts[0]), .p2c(core_ev0_ts[0]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();

  // south side
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIn pad_ev1_valid (.pad(ev1_valid), .p2c(core_ev1_valid));
  (* keep *) sg13g2_IOPadIn pad_ev1_ref (.pad(ev1_ref), .p2c(core_ev1_ref));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_7 (.pad(ev1_col[7]), .p2c(core_ev1_col[7]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_6 (.pad(ev1_col[6]), .p2c(core_ev1_col[6]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_5 (.pad(ev1_col[5]), .p2c(core_ev1_col[5]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_4 (.pad(ev1_col[4]), .p2c(core_ev1_col[4]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_3 (.pad(ev1_col[3]), .p2c(core_ev1_col[3]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_2 (.pad(ev1_col[2]), .p2c(core_ev1_col[2]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_1 (.pad(ev1_col[1]), .p2c(core_ev1_col[1]));
  (* keep *) sg13g2_IOPadIn pad_ev1_col_0 (.pad(ev1_col[0]), .p2c(core_ev1_col[0]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_9 (.pad(ev1_ts[9]), .p2c(core_ev1_ts[9]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_8 (.pad(ev1_ts[8]), .p2c(core_ev1_ts[8]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_7 (.pad(ev1_ts[7]), .p2c(core_ev1_ts[7]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_6 (.pad(ev1_ts[6]), .p2c(core_ev1_ts[6]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_5 (.pad(ev1_ts[5]), .p2c(core_ev1_ts[5]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_4 (.pad(ev1_ts[4]), .p2c(core_ev1_ts[4]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_3 (.pad(ev1_ts[3]), .p2c(core_ev1_ts[3]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_2 (.pad(ev1_ts[2]), .p2c(core_ev1_ts[2]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_1 (.pad(ev1_ts[1]), .p2c(core_ev1_ts[1]));
  (* keep *) sg13g2_IOPadIn pad_ev1_ts_0 (.pad(ev1_ts[0]), .p2c(core_ev1_ts[0]));
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();

  // east side
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadOut30mA pad_status_0 (.pad(status[0]), .c2p(core_status[0]));
  (* keep *) sg13g2_IOPadOut30mA pad_status_1 (.pad(status[1]), .c2p(core_status[1]));
  (* keep *) sg13g2_IOPadOut30mA pad_status_2 (.pad(status[2]), .c2p(core_status[2]));
  (* keep *) sg13g2_IOPadOut30mA pad_status_3 (.pad(status[3]), .c2p(core_status[3]));
  (* keep *) sg13g2_IOPadIn pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadTriOut16mA pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
  (* keep *) sg13g2_IOPadIn pad_tck (.pad(tck), .p2c(core_tck));
  (* keep *) sg13g2_IOPadIn pad_tms (.pad(tms), .p2c(core_tms));
  (* keep *) sg13g2_IOPadIn pad_tdi (.pad(tdi), .p2c(core_tdi));
  (* keep *) sg13g2_IOPadTriOut16mA pad_tdo (.pad(tdo), .c2p(core_tdo), .c2p_en(core_tdo_en));
  (* keep *) sg13g2_IOPadIn pad_trst_n (.pad(trst_n), .p2c(core_trst_n));
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();

  // north side
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();

endmodule
