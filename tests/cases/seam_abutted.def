VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seam_abutted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 700000 ) ;
COMPONENTS 5 ;
    - sensor_ring_bank_1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - tile_cache_bank_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 695490 110990 ) N ;
    - value_ring_bank_3 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 720000 233770 ) N ;
    - tile_cache_bank_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 500000 ) N ;
    - tile_cache_bank_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 426640 500000 ) N ;
END COMPONENTS
END DESIGN
