-- BSDL of the Sundial-TGH die (IEEE 1149.1-2001)

entity sundial_chip is

  generic (PHYSICAL_PIN_MAP : string := "DIE_PADS");

  port (
    clk       : in      bit;
    ev0_valid : in      bit;
    ev0_ref   : in      bit;
    ev0_col   : in      bit_vector(7 downto 0);
    ev0_ts    : in      bit_vector(9 downto 0);
    ev1_valid : in      bit;
    ev1_ref   : in      bit;
    ev1_col   : in      bit_vector(7 downto 0);
    ev1_ts    : in      bit_vector(9 downto 0);
    rst_n     : linkage bit;
    spi_sclk  : linkage bit;
    spi_cs_n  : linkage bit;
    spi_mosi  : linkage bit;
    spi_miso  : linkage bit;
    test_mode : in      bit;
    scan_en   : linkage bit;
    scan_in   : linkage bit_vector(3 downto 0);
    status    : linkage bit_vector(3 downto 0);
    tck       : in      bit;
    tms       : in      bit;
    tdi       : in      bit;
    tdo       : out     bit;
    trst_n    : in      bit;
    VDD       : linkage bit_vector(1 to 5);
    VSS       : linkage bit_vector(1 to 5);
    IOVDD     : linkage bit_vector(1 to 3);
    IOVSS     : linkage bit_vector(1 to 3)
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of sundial_chip : entity is "STD_1149_1_2001";

  attribute PIN_MAP of sundial_chip : entity is PHYSICAL_PIN_MAP;

  -- bare die: every pin is named after its pad instance
  constant DIE_PADS : PIN_MAP_STRING :=
    "clk       : pad_clk, " &
    "ev0_valid : pad_ev0_valid, " &
    "ev0_ref   : pad_ev0_ref, " &
    "ev0_col   : (pad_ev0_col_7, pad_ev0_col_6, pad_ev0_col_5, pad_ev0_col_4, " &
    "             pad_ev0_col_3, pad_ev0_col_2, pad_ev0_col_1, pad_ev0_col_0), " &
    "ev0_ts    : (pad_ev0_ts_9, pad_ev0_ts_8, pad_ev0_ts_7, pad_ev0_ts_6, pad_ev0_ts_5, " &
    "             pad_ev0_ts_4, pad_ev0_ts_3, pad_ev0_ts_2, pad_ev0_ts_1, pad_ev0_ts_0), " &
    "ev1_valid : pad_ev1_valid, " &
    "ev1_ref   : pad_ev1_ref, " &
    "ev1_col   : (pad_ev1_col_7, pad_ev1_col_6, pad_ev1_col_5, pad_ev1_col_4, " &
    "             pad_ev1_col_3, pad_ev1_col_2, pad_ev1_col_1, pad_ev1_col_0), " &
    "ev1_ts    : (pad_ev1_ts_9, pad_ev1_ts_8, pad_ev1_ts_7, pad_ev1_ts_6, pad_ev1_ts_5, " &
    "             pad_ev1_ts_4, pad_ev1_ts_3, pad_ev1_ts_2, pad_ev1_ts_1, pad_ev1_ts_0), " &
    "rst_n     : pad_rst_n, " &
    "spi_sclk  : pad_spi_sclk, " &
    "spi_cs_n  : pad_spi_cs_n, " &
    "spi_mosi  : pad_spi_mosi, " &
    "spi_miso  : pad_spi_miso, " &
    "test_mode : pad_test_mode, " &
    "scan_en   : pad_scan_en, " &
    "scan_in   : (pad_scan_in_3, pad_scan_in_2, pad_scan_in_1, pad_scan_in_0), " &
    "status    : (pad_status_3, pad_status_2, pad_status_1, pad_status_0), " &
    "tck       : pad_tck, " &
    "tms       : pad_tms, " &
    "tdi       : pad_tdi, " &
    "tdo       : pad_tdo, " &
    "trst_n    : pad_trst_n, " &
    "VDD       : (pad_vdd_w0, pad_vdd_s0, pad_vdd_e0, pad_vdd_n0, pad_vdd_n1), " &
    "VSS       : (pad_vss_w0, pad_vss_s0, pad_vss_e0, pad_vss_n0, pad_vss_n1), " &
    "IOVDD     : (pad_iovdd_w0, pad_iovdd_s0, pad_iovdd_e0), " &
    "IOVSS     : (pad_iovss_w0, pad_iovss_s0, pad_iovss_e0)";

  -- TAP
  attribute TAP_SCAN_IN    of tdi    : signal is true;
  attribute TAP_SCAN_MODE  of tms    : signal is true;
  attribute TAP_SCAN_OUT   of tdo    : signal is true;
  attribute TAP_SCAN_RESET of trst_n : signal is true;
  attribute TAP_SCAN_CLOCK of tck    : signal is (20.0e6, BOTH);

  -- With test_mode at 1 the event cells capture 0 in place of their pins.
  attribute COMPLIANCE_PATTERNS of sundial_chip : entity is
    "(test_mode) (0)";

  -- instructions
  attribute INSTRUCTION_LENGTH of sundial_chip : entity is 4;

  attribute INSTRUCTION_OPCODE of sundial_chip : entity is
    "EXTEST  (0000), " &
    "IDCODE  (0001), " &
    "SAMPLE  (0010), " &
    "PRELOAD (0010), " &
    "MBIST   (1000), " &
    "BYPASS  (1111, 0011, 0100, 0101, 0110, 0111, 1001, 1010, 1011, 1100, 1101, 1110)";

  attribute INSTRUCTION_CAPTURE of sundial_chip : entity is "0101";

  -- version 5, part 0x5D47, manufacturer field unassigned
  attribute IDCODE_REGISTER of sundial_chip : entity is
    "0101" &
    "0101110101000111" &
    "00000000000" &
    "1";

  attribute REGISTER_ACCESS of sundial_chip : entity is
    "MBIST[16] (MBIST)";

  -- boundary register, bit 0 next to tdo
  attribute BOUNDARY_LENGTH of sundial_chip : entity is 41;

  attribute BOUNDARY_REGISTER of sundial_chip : entity is
    "0  (BC_1, ev0_valid,   input,        0), " &
    "1  (BC_1, ev0_ref,     input,        X), " &
    "2  (BC_1, ev0_col(0),  input,        X), " &
    "3  (BC_1, ev0_col(1),  input,        X), " &
    "4  (BC_1, ev0_col(2),  input,        X), " &
    "5  (BC_1, ev0_col(3),  input,        X), " &
    "6  (BC_1, ev0_col(4),  input,        X), " &
    "7  (BC_1, ev0_col(5),  input,        X), " &
    "8  (BC_1, ev0_col(6),  input,        X), " &
    "9  (BC_1, ev0_col(7),  input,        X), " &
    "10 (BC_1, ev0_ts(0),   input,        X), " &
    "11 (BC_1, ev0_ts(1),   input,        X), " &
    "12 (BC_1, ev0_ts(2),   input,        X), " &
    "13 (BC_1, ev0_ts(3),   input,        X), " &
    "14 (BC_1, ev0_ts(4),   input,        X), " &
    "15 (BC_1, ev0_ts(5),   input,        X), " &
    "16 (BC_1, ev0_ts(6),   input,        X), " &
    "17 (BC_1, ev0_ts(7),   input,        X), " &
    "18 (BC_1, ev0_ts(8),   input,        X), " &
    "19 (BC_1, ev0_ts(9),   input,        X), " &
    "20 (BC_4, clk,         observe_only, X), " &
    "21 (BC_1, ev1_valid,   input,        0), " &
    "22 (BC_1, ev1_ref,     input,        X), " &
    "23 (BC_1, ev1_col(0),  input,        X), " &
    "24 (BC_1, ev1_col(1),  input,        X), " &
    "25 (BC_1, ev1_col(2),  input,        X), " &
    "26 (BC_1, ev1_col(3),  input,        X), " &
    "27 (BC_1, ev1_col(4),  input,        X), " &
    "28 (BC_1, ev1_col(5),  input,        X), " &
    "29 (BC_1, ev1_col(6),  input,        X), " &
    "30 (BC_1, ev1_col(7),  input,        X), " &
    "31 (BC_1, ev1_ts(0),   input,        X), " &
    "32 (BC_1, ev1_ts(1),   input,        X), " &
    "33 (BC_1, ev1_ts(2),   input,        X), " &
    "34 (BC_1, ev1_ts(3),   input,        X), " &
    "35 (BC_1, ev1_ts(4),   input,        X), " &
    "36 (BC_1, ev1_ts(5),   input,        X), " &
    "37 (BC_1, ev1_ts(6),   input,        X), " &
    "38 (BC_1, ev1_ts(7),   input,        X), " &
    "39 (BC_1, ev1_ts(8),   input,        X), " &
    "40 (BC_1, ev1_ts(9),   input,        X)";

  attribute DESIGN_WARNING of sundial_chip : entity is
    "Only the 40 event pins and clk have boundary cells. The other signal pins " &
    "are declared linkage and are not reached by EXTEST. " &
    "Under EXTEST the core takes the update stage of each event cell, so the safe value " &
    "0 on ev0_valid and ev1_valid keeps both lanes from taking events. " &
    "MBIST starts a memory test that overwrites every SRAM, and the clk domain " &
    "must be reset before events are sent again.";

end sundial_chip;
