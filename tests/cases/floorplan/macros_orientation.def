# written by make_cases.py: macros_orientation.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1999360 1264720 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 4082 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1240940 FS DO 4082 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_sample_store/u_bank_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1194880 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 680060 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1194880 680060 ) N + HALO 20000 20000 20000 20000 ;
- u_posterior_store/u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 1053380 ) N + HALO 20000 20000 20000 20000 ;
- u_channel_store/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1194880 1125940 ) N + HALO 20000 20000 20000 20000 ;
END COMPONENTS
END DESIGN
