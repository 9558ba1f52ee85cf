# Floorplan of sundial_chip with planted faults, for the floorplan check: two west
# pads swapped, a north pad past the keep-out, bank macros turned and flipped, a
# cell, a row and a signal wire in the keep-out, its Metal3 blockage missing,
# signals on TopMetal1, supply wires off the grid layers and no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sundial_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3085000 3085000 ) ;
ROW ROW_1_1 CoreSite 362880 366660 FS DO 1348 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 362880 495180 FS DO 4914 BY 1 STEP 480 0 ;
ROW ROW_623_1 CoreSite 362880 2717820 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 362880 362880 N DO 1348 BY 1 STEP 480 0 ;
ROW ROW_FAULT CoreSite 2300000 2600000 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 209 ;

    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2765000 2765000 ) S ;

    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2765000 ) FS ;

    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2765000 140000 ) FN ;

    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;

    - _27213_ sg13g2_a22oi_1 + PLACED ( 642240 1152900 ) FS ;

    - _27214_ sg13g2_inv_1 + PLACED ( 610560 1160460 ) FS ;

    - _27215_ sg13g2_a22oi_1 + PLACED ( 648000 1152900 ) FS ;

    - _27216_ sg13g2_inv_1 + PLACED ( 618720 1160460 ) FS ;

    - _27218_ sg13g2_a22oi_1 + PLACED ( 650880 1134000 ) N ;

    - _27219_ sg13g2_inv_4 + PLACED ( 561600 1859760 ) N ;

    - _27220_ sg13g2_a22oi_1 + PLACED ( 648960 1149120 ) N ;

    - _27221_ sg13g2_inv_1 + PLACED ( 617280 1160460 ) FS ;

    - _27222_ sg13g2_a22oi_1 + PLACED ( 650400 1141560 ) N ;

    - _27223_ sg13g2_inv_1 + PLACED ( 641280 1149120 ) N ;

    - _27224_ sg13g2_a22oi_1 + PLACED ( 645120 1152900 ) FS ;

    - _27225_ sg13g2_inv_4 + PLACED ( 510240 1859760 ) N ;

    - pad_clk sg13g2_IOPadIn + FIXED ( 140000 1502000 ) FW ;

    - pad_ev0_col_0 sg13g2_IOPadIn + FIXED ( 140000 1599000 ) FW ;

    - pad_ev0_col_1 sg13g2_IOPadIn + FIXED ( 140000 1696000 ) FW ;

    - pad_ev0_col_2 sg13g2_IOPadIn + FIXED ( 140000 1793000 ) FW ;

    - pad_ev0_col_3 sg13g2_IOPadIn + FIXED ( 140000 1988000 ) FW ;

    - pad_ev0_col_4 sg13g2_IOPadIn + FIXED ( 140000 1890000 ) FW ;

    - pad_ev0_col_5 sg13g2_IOPadIn + FIXED ( 140000 2085000 ) FW ;

    - pad_ev0_col_6 sg13g2_IOPadIn + FIXED ( 140000 2182000 ) FW ;

    - pad_ev0_col_7 sg13g2_IOPadIn + FIXED ( 140000 2279000 ) FW ;

    - pad_ev0_ref sg13g2_IOPadIn + FIXED ( 140000 2376000 ) FW ;

    - pad_ev0_ts_0 sg13g2_IOPadIn + FIXED ( 140000 531000 ) FW ;

    - pad_ev0_ts_1 sg13g2_IOPadIn + FIXED ( 140000 628000 ) FW ;

    - pad_ev0_ts_2 sg13g2_IOPadIn + FIXED ( 140000 725000 ) FW ;

    - pad_ev0_ts_3 sg13g2_IOPadIn + FIXED ( 140000 822000 ) FW ;

    - pad_ev0_ts_4 sg13g2_IOPadIn + FIXED ( 140000 919000 ) FW ;

    - pad_ev0_ts_5 sg13g2_IOPadIn + FIXED ( 140000 1016000 ) FW ;

    - pad_ev0_ts_6 sg13g2_IOPadIn + FIXED ( 140000 1114000 ) FW ;

    - pad_ev0_ts_7 sg13g2_IOPadIn + FIXED ( 140000 1211000 ) FW ;

    - pad_ev0_ts_8 sg13g2_IOPadIn + FIXED ( 140000 1308000 ) FW ;

    - pad_ev0_ts_9 sg13g2_IOPadIn + FIXED ( 140000 1405000 ) FW ;

    - pad_ev0_valid sg13g2_IOPadIn + FIXED ( 140000 2473000 ) FW ;

    - pad_ev1_col_0 sg13g2_IOPadIn + FIXED ( 1452000 140000 ) N ;

    - pad_ev1_col_1 sg13g2_IOPadIn + FIXED ( 1351000 140000 ) N ;

    - pad_ev1_col_2 sg13g2_IOPadIn + FIXED ( 1250000 140000 ) N ;

    - pad_ev1_col_3 sg13g2_IOPadIn + FIXED ( 1149000 140000 ) N ;

    - pad_ev1_col_4 sg13g2_IOPadIn + FIXED ( 1048000 140000 ) N ;

    - pad_ev1_col_5 sg13g2_IOPadIn + FIXED ( 947000 140000 ) N ;

    - pad_ev1_col_6 sg13g2_IOPadIn + FIXED ( 846000 140000 ) N ;

    - pad_ev1_col_7 sg13g2_IOPadIn + FIXED ( 745000 140000 ) N ;

    - pad_ev1_ref sg13g2_IOPadIn + FIXED ( 644000 140000 ) N ;

    - pad_ev1_ts_0 sg13g2_IOPadIn + FIXED ( 2462000 140000 ) N ;

    - pad_ev1_ts_1 sg13g2_IOPadIn + FIXED ( 2361000 140000 ) N ;

    - pad_ev1_ts_2 sg13g2_IOPadIn + FIXED ( 2260000 140000 ) N ;

    - pad_ev1_ts_3 sg13g2_IOPadIn + FIXED ( 2159000 140000 ) N ;

    - pad_ev1_ts_4 sg13g2_IOPadIn + FIXED ( 2058000 140000 ) N ;

    - pad_ev1_ts_5 sg13g2_IOPadIn + FIXED ( 1957000 140000 ) N ;

    - pad_ev1_ts_6 sg13g2_IOPadIn + FIXED ( 1856000 140000 ) N ;

    - pad_ev1_ts_7 sg13g2_IOPadIn + FIXED ( 1755000 140000 ) N ;

    - pad_ev1_ts_8 sg13g2_IOPadIn + FIXED ( 1654000 140000 ) N ;

    - pad_ev1_ts_9 sg13g2_IOPadIn + FIXED ( 1553000 140000 ) N ;

    - pad_ev1_valid sg13g2_IOPadIn + FIXED ( 543000 140000 ) N ;

    - pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 2765000 2607000 ) W ;

    - pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 2664000 140000 ) N ;

    - pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 337000 ) FW ;

    - pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 2765000 331000 ) W ;

    - pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 341000 140000 ) N ;

    - pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 2667000 ) FW ;

    - pad_rst_n sg13g2_IOPadIn + FIXED ( 2765000 515000 ) W ;

    - pad_scan_en sg13g2_IOPadIn + FIXED ( 2765000 699000 ) W ;

    - pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 2765000 790000 ) W ;

    - pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 2765000 882000 ) W ;

    - pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 2765000 974000 ) W ;

    - pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 2765000 1066000 ) W ;

    - pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 2765000 1617000 ) W ;

    - pad_spi_miso sg13g2_IOPadTriOut16mA + FIXED ( 2765000 1800000 ) W ;

    - pad_spi_mosi sg13g2_IOPadIn + FIXED ( 2765000 1708000 ) W ;

    - pad_spi_sclk sg13g2_IOPadIn + FIXED ( 2765000 1525000 ) W ;

    - pad_status_0 sg13g2_IOPadOut30mA + FIXED ( 2765000 1158000 ) W ;

    - pad_status_1 sg13g2_IOPadOut30mA + FIXED ( 2765000 1249000 ) W ;

    - pad_status_2 sg13g2_IOPadOut30mA + FIXED ( 2765000 1341000 ) W ;

    - pad_status_3 sg13g2_IOPadOut30mA + FIXED ( 2765000 1433000 ) W ;

    - pad_tck sg13g2_IOPadIn + FIXED ( 2765000 1892000 ) W ;

    - pad_tdi sg13g2_IOPadIn + FIXED ( 2765000 2076000 ) W ;

    - pad_tdo sg13g2_IOPadTriOut16mA + FIXED ( 2765000 2167000 ) W ;

    - pad_test_mode sg13g2_IOPadIn + FIXED ( 2765000 607000 ) W ;

    - pad_tms sg13g2_IOPadIn + FIXED ( 2765000 1984000 ) W ;

    - pad_trst_n sg13g2_IOPadIn + FIXED ( 2765000 2259000 ) W ;

    - pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 2765000 2449000 ) W ;

    - pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 1084000 2765000 ) FS ;

    - pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 2450000 2765000 ) FS ;

    - pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 2563000 140000 ) N ;

    - pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 434000 ) FW ;

    - pad_vss_e0 sg13g2_IOPadVss + FIXED ( 2765000 423000 ) W ;

    - pad_vss_n0 sg13g2_IOPadVss + FIXED ( 662000 2765000 ) FS ;

    - pad_vss_n1 sg13g2_IOPadVss + FIXED ( 1506000 2765000 ) FS ;

    - pad_vss_s0 sg13g2_IOPadVss + FIXED ( 442000 140000 ) N ;

    - pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 2570000 ) FW ;

    - u_core.u_bank0.u_buf0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 756960 1440180 ) N ;

    - u_core.u_bank0.u_buf1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 756960 937440 ) FS ;

    - u_core.u_bank1.u_buf0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1642080 1440180 ) N ;

    - u_core.u_bank1.u_buf1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1642080 937440 ) FS ;

    - u_core.u_bank2.u_buf0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 756960 2336040 ) N ;

    - u_core.u_bank2.u_buf1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 756960 1829520 ) W ;

    - u_core.u_bank3.u_buf0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1642080 2336040 ) FS ;

    - u_core.u_bank3.u_buf1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1642080 1829520 ) FS ;

    - u_core.u_gate0.u_skew.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 362880 1920240 ) N ;

    - u_core.u_gate1.u_skew.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1020000 362880 ) FS ;

    - u_core.u_spectrum.u_ram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1244160 650160 ) FS ;
    - fault_cell_in_keepout sg13g2_inv_1 + PLACED ( 2500000 2500000 ) N ;
END COMPONENTS
BLOCKAGES 16 ;
    - LAYER Metal1 + EXCEPTPGNET RECT ( 2371600 2371600 ) ( 2721600 2721600 ) ;
    - LAYER Metal2 + EXCEPTPGNET RECT ( 2371600 2371600 ) ( 2721600 2721600 ) ;
    - LAYER Metal4 + EXCEPTPGNET RECT ( 2371600 2371600 ) ( 2721600 2721600 ) ;
    - LAYER Metal5 + EXCEPTPGNET RECT ( 2371600 2371600 ) ( 2721600 2721600 ) ;
    - PLACEMENT RECT ( 362880 1910240 ) ( 609680 2049020 ) ;
    - PLACEMENT RECT ( 746960 927440 ) ( 1452450 1332810 ) ;
    - PLACEMENT RECT ( 746960 1430180 ) ( 1452450 1835550 ) ;
    - PLACEMENT RECT ( 746960 1819520 ) ( 1452450 2224890 ) ;
    - PLACEMENT RECT ( 746960 2326040 ) ( 1452450 2721600 ) ;
    - PLACEMENT RECT ( 1010000 362880 ) ( 1266800 491660 ) ;
    - PLACEMENT RECT ( 1234160 640160 ) ( 1850640 778940 ) ;
    - PLACEMENT RECT ( 1632080 927440 ) ( 2337570 1332810 ) ;
    - PLACEMENT RECT ( 1632080 1430180 ) ( 2337570 1835550 ) ;
    - PLACEMENT RECT ( 1632080 1819520 ) ( 2337570 2224890 ) ;
    - PLACEMENT RECT ( 1632080 2326040 ) ( 2337570 2721600 ) ;
    - PLACEMENT RECT ( 2371600 2371600 ) ( 2721600 2721600 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal3 2000 + SHAPE STRIPE ( 400000 400000 ) ( 2000000 400000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 400000 400000 ) ( 400000 2000000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 400000 420000 ) ( 2000000 420000 ) ;
END SPECIALNETS
NETS 2 ;
    - fault_net_keepout ( fault_cell_in_keepout A ) + USE SIGNAL
      + ROUTED Metal2 ( 2300000 2500000 ) ( 2600000 * ) ;
    - fault_net_top ( fault_cell_in_keepout Y ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1000000 1000000 ) ( * 1200000 ) ;
END NETS
END DESIGN
