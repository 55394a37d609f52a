VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dewarp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2532960 1750140 ) ;
COMPONENTS 34 ;
    - u_calib_store.u_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1496120 ) N ;
    - u_calib_store.u_bank_1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804640 1496120 ) N ;
    - u_calib_store.u_bank_2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 945000 ) N ;
    - u_calib_store.u_bank_3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804640 945000 ) FS ;
    - u_sensor_ring.u_bank_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 725230 ) N ;
    - u_sensor_ring.u_bank_1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 705650 725230 ) N ;
    - u_sensor_ring.u_bank_2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 308540 62680 ) FS ;
    - u_sensor_ring.u_bank_3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 994030 62680 ) FS ;
    - u_tile_cache.u_bank_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1391140 826220 ) N ;
    - u_tile_cache.u_bank_1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1807780 826220 ) N ;
    - u_tile_cache.u_bank_2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1679520 62680 ) FS ;
    - u_tile_cache.u_bank_3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2096160 62680 ) FS ;
    - u_value_ring.u_bank_0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1589120 1496120 ) N ;
    - u_value_ring.u_bank_1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2005760 1496120 ) N ;
    - u_value_ring.u_bank_2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1589120 945000 ) FS ;
    - u_value_ring.u_bank_3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2005760 945000 ) FS ;
    - u_regs.file_0_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 400000 420000 ) N ;
    - u_regs.file_0_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 410080 420000 ) N ;
    - u_regs.file_1_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 420160 420000 ) N ;
    - u_regs.file_1_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 430240 420000 ) N ;
    - u_regs.file_2_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 440320 420000 ) N ;
    - u_regs.file_2_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 450400 420000 ) N ;
    - u_regs.file_3_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 460480 420000 ) N ;
    - u_core_reset_sync.first_stage$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 470560 420000 ) N ;
    - u_regs.file_4_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 480640 420000 ) N ;
    - u_regs.file_4_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 490720 420000 ) N ;
    - u_regs.file_5_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 500800 420000 ) N ;
    - u_regs.file_5_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 510880 420000 ) N ;
    - u_regs.file_5_2$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 520960 420000 ) N ;
    - u_regs.file_6_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 531040 420000 ) N ;
    - u_regs.file_6_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 541120 420000 ) N ;
    - u_regs.file_7_0$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 551200 420000 ) N ;
    - u_regs.file_7_1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 561280 420000 ) N ;
    - keepout_buffer sg13g2_buf_1 + PLACED ( 30240 721450 ) N ;
END COMPONENTS
PINS 175 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -866390 ) ( 2000 866390 )
        + LAYER TopMetal1 ( -62000 -866390 ) ( -58000 866390 )
        + LAYER TopMetal1 ( -122000 -866390 ) ( -118000 866390 )
        + LAYER TopMetal1 ( -182000 -866390 ) ( -178000 866390 )
        + LAYER TopMetal1 ( -242000 -866390 ) ( -238000 866390 )
        + LAYER TopMetal1 ( -302000 -866390 ) ( -298000 866390 )
        + LAYER TopMetal1 ( -362000 -866390 ) ( -358000 866390 )
        + LAYER TopMetal1 ( -422000 -866390 ) ( -418000 866390 )
        + LAYER TopMetal1 ( -482000 -866390 ) ( -478000 866390 )
        + LAYER TopMetal1 ( -542000 -866390 ) ( -538000 866390 )
        + LAYER TopMetal1 ( -602000 -866390 ) ( -598000 866390 )
        + LAYER TopMetal1 ( -662000 -866390 ) ( -658000 866390 )
        + LAYER TopMetal1 ( -722000 -866390 ) ( -718000 866390 )
        + LAYER TopMetal1 ( -782000 -866390 ) ( -778000 866390 )
        + LAYER TopMetal1 ( -842000 -866390 ) ( -838000 866390 )
        + LAYER TopMetal1 ( -902000 -866390 ) ( -898000 866390 )
        + LAYER TopMetal1 ( -962000 -866390 ) ( -958000 866390 )
        + LAYER TopMetal1 ( -1022000 -866390 ) ( -1018000 866390 )
        + LAYER TopMetal1 ( -1082000 -866390 ) ( -1078000 866390 )
        + LAYER TopMetal1 ( -1142000 -866390 ) ( -1138000 866390 )
        + LAYER TopMetal1 ( -1202000 -866390 ) ( -1198000 866390 )
        + LAYER TopMetal1 ( -1262000 -866390 ) ( -1258000 866390 )
        + LAYER TopMetal1 ( -1322000 -866390 ) ( -1318000 866390 )
        + LAYER TopMetal1 ( -1382000 -866390 ) ( -1378000 866390 )
        + LAYER TopMetal1 ( -1442000 -866390 ) ( -1438000 866390 )
        + LAYER TopMetal1 ( -1502000 -866390 ) ( -1498000 866390 )
        + LAYER TopMetal1 ( -1562000 -866390 ) ( -1558000 866390 )
        + LAYER TopMetal1 ( -1622000 -866390 ) ( -1618000 866390 )
        + LAYER TopMetal1 ( -1682000 -866390 ) ( -1678000 866390 )
        + LAYER TopMetal1 ( -1742000 -866390 ) ( -1738000 866390 )
        + LAYER TopMetal1 ( -1802000 -866390 ) ( -1798000 866390 )
        + LAYER TopMetal1 ( -1862000 -866390 ) ( -1858000 866390 )
        + LAYER TopMetal1 ( -1922000 -866390 ) ( -1918000 866390 )
        + LAYER TopMetal1 ( -1982000 -866390 ) ( -1978000 866390 )
        + LAYER TopMetal1 ( -2042000 -866390 ) ( -2038000 866390 )
        + LAYER TopMetal1 ( -2102000 -866390 ) ( -2098000 866390 )
        + LAYER TopMetal1 ( -2162000 -866390 ) ( -2158000 866390 )
        + LAYER TopMetal1 ( -2222000 -866390 ) ( -2218000 866390 )
        + LAYER TopMetal1 ( -2282000 -866390 ) ( -2278000 866390 )
        + LAYER TopMetal1 ( -2342000 -866390 ) ( -2338000 866390 )
        + LAYER TopMetal1 ( -2402000 -866390 ) ( -2398000 866390 )
        + LAYER TopMetal1 ( 41640 -866390 ) ( 46640 866390 )
        + LAYER TopMetal1 ( -2474000 -866390 ) ( -2469000 866390 )
        + FIXED ( 2480160 875070 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -866390 ) ( 2000 866390 )
        + LAYER TopMetal1 ( -62000 -866390 ) ( -58000 866390 )
        + LAYER TopMetal1 ( -122000 -866390 ) ( -118000 866390 )
        + LAYER TopMetal1 ( -182000 -866390 ) ( -178000 866390 )
        + LAYER TopMetal1 ( -242000 -866390 ) ( -238000 866390 )
        + LAYER TopMetal1 ( -302000 -866390 ) ( -298000 866390 )
        + LAYER TopMetal1 ( -362000 -866390 ) ( -358000 866390 )
        + LAYER TopMetal1 ( -422000 -866390 ) ( -418000 866390 )
        + LAYER TopMetal1 ( -482000 -866390 ) ( -478000 866390 )
        + LAYER TopMetal1 ( -542000 -866390 ) ( -538000 866390 )
        + LAYER TopMetal1 ( -602000 -866390 ) ( -598000 866390 )
        + LAYER TopMetal1 ( -662000 -866390 ) ( -658000 866390 )
        + LAYER TopMetal1 ( -722000 -866390 ) ( -718000 866390 )
        + LAYER TopMetal1 ( -782000 -866390 ) ( -778000 866390 )
        + LAYER TopMetal1 ( -842000 -866390 ) ( -838000 866390 )
        + LAYER TopMetal1 ( -902000 -866390 ) ( -898000 866390 )
        + LAYER TopMetal1 ( -962000 -866390 ) ( -958000 866390 )
        + LAYER TopMetal1 ( -1022000 -866390 ) ( -1018000 866390 )
        + LAYER TopMetal1 ( -1082000 -866390 ) ( -1078000 866390 )
        + LAYER TopMetal1 ( -1142000 -866390 ) ( -1138000 866390 )
        + LAYER TopMetal1 ( -1202000 -866390 ) ( -1198000 866390 )
        + LAYER TopMetal1 ( -1262000 -866390 ) ( -1258000 866390 )
        + LAYER TopMetal1 ( -1322000 -866390 ) ( -1318000 866390 )
        + LAYER TopMetal1 ( -1382000 -866390 ) ( -1378000 866390 )
        + LAYER TopMetal1 ( -1442000 -866390 ) ( -1438000 866390 )
        + LAYER TopMetal1 ( -1502000 -866390 ) ( -1498000 866390 )
        + LAYER TopMetal1 ( -1562000 -866390 ) ( -1558000 866390 )
        + LAYER TopMetal1 ( -1622000 -866390 ) ( -1618000 866390 )
        + LAYER TopMetal1 ( -1682000 -866390 ) ( -1678000 866390 )
        + LAYER TopMetal1 ( -1742000 -866390 ) ( -1738000 866390 )
        + LAYER TopMetal1 ( -1802000 -866390 ) ( -1798000 866390 )
        + LAYER TopMetal1 ( -1862000 -866390 ) ( -1858000 866390 )
        + LAYER TopMetal1 ( -1922000 -866390 ) ( -1918000 866390 )
        + LAYER TopMetal1 ( -1982000 -866390 ) ( -1978000 866390 )
        + LAYER TopMetal1 ( -2042000 -866390 ) ( -2038000 866390 )
        + LAYER TopMetal1 ( -2102000 -866390 ) ( -2098000 866390 )
        + LAYER TopMetal1 ( -2162000 -866390 ) ( -2158000 866390 )
        + LAYER TopMetal1 ( -2222000 -866390 ) ( -2218000 866390 )
        + LAYER TopMetal1 ( -2282000 -866390 ) ( -2278000 866390 )
        + LAYER TopMetal1 ( -2342000 -866390 ) ( -2338000 866390 )
        + LAYER TopMetal1 ( -2402000 -866390 ) ( -2398000 866390 )
        + LAYER TopMetal1 ( 64640 -859390 ) ( 69640 859390 )
        + LAYER TopMetal1 ( -2437000 -859390 ) ( -2432000 859390 )
        + FIXED ( 2450160 875070 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 197280 360 ) N ;
    - clk_pix + NET clk_pix + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 282660 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 206880 360 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 439740 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 428820 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 442260 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 435540 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 429660 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 412860 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 433860 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 422940 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 408660 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 427140 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 424620 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 430500 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 407820 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 411180 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 413700 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 418740 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 431340 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 412020 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 437220 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 416220 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 409500 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 445620 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 415380 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 410340 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 414540 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 406140 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 438060 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 406980 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 434700 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 427980 ) N ;
    - out_eol + NET out_eol + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 451500 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 438900 ) N ;
    - out_sof + NET out_sof + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 450660 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532600 444780 ) N ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 538020 ) N ;
    - pix_data[10] + NET pix_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 540540 ) N ;
    - pix_data[11] + NET pix_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 541380 ) N ;
    - pix_data[12] + NET pix_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 532140 ) N ;
    - pix_data[13] + NET pix_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 542220 ) N ;
    - pix_data[14] + NET pix_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 537180 ) N ;
    - pix_data[15] + NET pix_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 543060 ) N ;
    - pix_data[16] + NET pix_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 548100 ) N ;
    - pix_data[17] + NET pix_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 548940 ) N ;
    - pix_data[18] + NET pix_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 550620 ) N ;
    - pix_data[19] + NET pix_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 538860 ) N ;
    - pix_data[1] + NET pix_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 533820 ) N ;
    - pix_data[20] + NET pix_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 543900 ) N ;
    - pix_data[21] + NET pix_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 551460 ) N ;
    - pix_data[22] + NET pix_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 544740 ) N ;
    - pix_data[23] + NET pix_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 549780 ) N ;
    - pix_data[24] + NET pix_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 554820 ) N ;
    - pix_data[25] + NET pix_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 556500 ) N ;
    - pix_data[26] + NET pix_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 545580 ) N ;
    - pix_data[27] + NET pix_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 553140 ) N ;
    - pix_data[28] + NET pix_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 552300 ) N ;
    - pix_data[29] + NET pix_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 563220 ) N ;
    - pix_data[2] + NET pix_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 561540 ) N ;
    - pix_data[3] + NET pix_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 555660 ) N ;
    - pix_data[4] + NET pix_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 565740 ) N ;
    - pix_data[5] + NET pix_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 557340 ) N ;
    - pix_data[6] + NET pix_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 564900 ) N ;
    - pix_data[7] + NET pix_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 564060 ) N ;
    - pix_data[8] + NET pix_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 569100 ) N ;
    - pix_data[9] + NET pix_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 558180 ) N ;
    - pix_eol + NET pix_eol + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 685860 ) N ;
    - pix_ready + NET pix_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 700140 ) N ;
    - pix_sof + NET pix_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 695100 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2532830 688380 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 269280 360 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 268320 360 ) N ;
    - reg_addr[10] + NET reg_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 267360 360 ) N ;
    - reg_addr[11] + NET reg_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 266400 360 ) N ;
    - reg_addr[12] + NET reg_addr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 265440 360 ) N ;
    - reg_addr[13] + NET reg_addr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 264480 360 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 263520 360 ) N ;
    - reg_addr[2] + NET reg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 262560 360 ) N ;
    - reg_addr[3] + NET reg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 261600 360 ) N ;
    - reg_addr[4] + NET reg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 260640 360 ) N ;
    - reg_addr[5] + NET reg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 259680 360 ) N ;
    - reg_addr[6] + NET reg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 258720 360 ) N ;
    - reg_addr[7] + NET reg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 257760 360 ) N ;
    - reg_addr[8] + NET reg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 256800 360 ) N ;
    - reg_addr[9] + NET reg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 255840 360 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 254880 360 ) N ;
    - reg_rdata[10] + NET reg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 253920 360 ) N ;
    - reg_rdata[11] + NET reg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 252960 360 ) N ;
    - reg_rdata[12] + NET reg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 252000 360 ) N ;
    - reg_rdata[13] + NET reg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 251040 360 ) N ;
    - reg_rdata[14] + NET reg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 250080 360 ) N ;
    - reg_rdata[15] + NET reg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 249120 360 ) N ;
    - reg_rdata[16] + NET reg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 248160 360 ) N ;
    - reg_rdata[17] + NET reg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 247200 360 ) N ;
    - reg_rdata[18] + NET reg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 246240 360 ) N ;
    - reg_rdata[19] + NET reg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 245280 360 ) N ;
    - reg_rdata[1] + NET reg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 244320 360 ) N ;
    - reg_rdata[20] + NET reg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 243360 360 ) N ;
    - reg_rdata[21] + NET reg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 242400 360 ) N ;
    - reg_rdata[22] + NET reg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 241440 360 ) N ;
    - reg_rdata[23] + NET reg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 240480 360 ) N ;
    - reg_rdata[24] + NET reg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 239520 360 ) N ;
    - reg_rdata[25] + NET reg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 238560 360 ) N ;
    - reg_rdata[26] + NET reg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 237600 360 ) N ;
    - reg_rdata[27] + NET reg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 236640 360 ) N ;
    - reg_rdata[28] + NET reg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 235680 360 ) N ;
    - reg_rdata[29] + NET reg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 234720 360 ) N ;
    - reg_rdata[2] + NET reg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 233760 360 ) N ;
    - reg_rdata[30] + NET reg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 232800 360 ) N ;
    - reg_rdata[31] + NET reg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 231840 360 ) N ;
    - reg_rdata[3] + NET reg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 230880 360 ) N ;
    - reg_rdata[4] + NET reg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 229920 360 ) N ;
    - reg_rdata[5] + NET reg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 228960 360 ) N ;
    - reg_rdata[6] + NET reg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 228000 360 ) N ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 227040 360 ) N ;
    - reg_rdata[8] + NET reg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 226080 360 ) N ;
    - reg_rdata[9] + NET reg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 225120 360 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 224160 360 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 223200 360 ) N ;
    - reg_wdata[10] + NET reg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 222240 360 ) N ;
    - reg_wdata[11] + NET reg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 221280 360 ) N ;
    - reg_wdata[12] + NET reg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 220320 360 ) N ;
    - reg_wdata[13] + NET reg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 219360 360 ) N ;
    - reg_wdata[14] + NET reg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 218400 360 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 217440 360 ) N ;
    - reg_wdata[16] + NET reg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 216480 360 ) N ;
    - reg_wdata[17] + NET reg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 215520 360 ) N ;
    - reg_wdata[18] + NET reg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 214560 360 ) N ;
    - reg_wdata[19] + NET reg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 213600 360 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 212640 360 ) N ;
    - reg_wdata[20] + NET reg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 211680 360 ) N ;
    - reg_wdata[21] + NET reg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 210720 360 ) N ;
    - reg_wdata[22] + NET reg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 209760 360 ) N ;
    - reg_wdata[23] + NET reg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 208800 360 ) N ;
    - reg_wdata[24] + NET reg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 207840 360 ) N ;
    - reg_wdata[25] + NET reg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 205920 360 ) N ;
    - reg_wdata[26] + NET reg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 204960 360 ) N ;
    - reg_wdata[27] + NET reg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 204000 360 ) N ;
    - reg_wdata[28] + NET reg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 203040 360 ) N ;
    - reg_wdata[29] + NET reg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 202080 360 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 201120 360 ) N ;
    - reg_wdata[30] + NET reg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 360 ) N ;
    - reg_wdata[31] + NET reg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 199200 360 ) N ;
    - reg_wdata[3] + NET reg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 198240 360 ) N ;
    - reg_wdata[4] + NET reg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 196320 360 ) N ;
    - reg_wdata[5] + NET reg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 195360 360 ) N ;
    - reg_wdata[6] + NET reg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 194400 360 ) N ;
    - reg_wdata[7] + NET reg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 193440 360 ) N ;
    - reg_wdata[8] + NET reg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 192480 360 ) N ;
    - reg_wdata[9] + NET reg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 191520 360 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 190560 360 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 189600 360 ) N ;
    - rst_pix_n + NET rst_pix_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 283500 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 188640 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 187680 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 31200 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 32160 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 33120 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 34080 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 35040 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 36000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 36960 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 160800 360 ) N ;
    - scan_out[0] + NET u_reg_port.core_wdata\[25\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 186720 360 ) N ;
    - scan_out[1] + NET u_warp.u_pipe.stage\[5\]\[126\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 185760 360 ) N ;
    - scan_out[2] + NET u_locator.u_pipe.stage\[4\]\[5\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 184800 360 ) N ;
    - scan_out[3] + NET u_sensor_ring.ring_data\[15\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 183840 360 ) N ;
    - scan_out[4] + NET u_value_ring.values\[66\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 182880 360 ) N ;
    - scan_out[5] + NET u_sampler.u_pipe.stage\[0\]\[125\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 181920 360 ) N ;
    - scan_out[6] + NET u_sampler.u_pipe.stage\[2\]\[40\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 180960 360 ) N ;
    - scan_out[7] + NET u_value_ring.values\[59\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 180000 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 179040 360 ) N ;
END PINS
NETS 25 ;
    - chain_0_0 ( PIN scan_in[0] ) ( u_regs.file_0_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_0_1 ( u_regs.file_0_0$_DFF_PN0_ Q ) ( u_regs.file_0_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_0_end ( u_regs.file_0_1$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain_1_0 ( PIN scan_in[1] ) ( u_regs.file_1_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_1_1 ( u_regs.file_1_0$_DFF_PN0_ Q ) ( u_regs.file_1_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_1_end ( u_regs.file_1_1$_DFF_PN0_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain_2_0 ( PIN scan_in[2] ) ( u_regs.file_2_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_2_1 ( u_regs.file_2_0$_DFF_PN0_ Q ) ( u_regs.file_2_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_2_end ( u_regs.file_2_1$_DFF_PN0_ Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain_3_0 ( PIN scan_in[3] ) ( u_regs.file_3_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_3_1 ( u_regs.file_3_0$_DFF_PN0_ Q ) ( u_core_reset_sync.first_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_3_end ( u_core_reset_sync.first_stage$_DFF_PN0_ Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain_4_0 ( PIN scan_in[4] ) ( u_regs.file_4_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_4_1 ( u_regs.file_4_0$_DFF_PN0_ Q ) ( u_regs.file_4_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_4_end ( u_regs.file_4_1$_DFF_PN0_ Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain_5_0 ( PIN scan_in[5] ) ( u_regs.file_5_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_5_1 ( u_regs.file_5_0$_DFF_PN0_ Q ) ( u_regs.file_5_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_5_2 ( u_regs.file_5_1$_DFF_PN0_ Q ) ( u_regs.file_5_2$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_5_end ( u_regs.file_5_2$_DFF_PN0_ Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain_6_0 ( PIN scan_in[6] ) ( u_regs.file_6_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_6_1 ( u_regs.file_6_0$_DFF_PN0_ Q ) ( u_regs.file_6_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_6_end ( u_regs.file_6_1$_DFF_PN0_ Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain_7_0 ( PIN scan_in[7] ) ( u_regs.file_7_0$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_7_1 ( u_regs.file_7_0$_DFF_PN0_ Q ) ( u_regs.file_7_1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_7_end ( u_regs.file_7_1$_DFF_PN0_ Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
