# written by make_cases.py: macros_centre.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2960800 1850620 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 6085 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1826840 FS DO 6085 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- u_sample_store/u_bank_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1098000 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2156320 20000 ) FS + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 990020 ) N + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_4 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1088000 990020 ) N + HALO 20000 20000 20000 20000 ;
- u_sample_store/u_bank_5 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2156320 990020 ) N + HALO 20000 20000 20000 20000 ;
- u_posterior_store/u_sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 1639280 ) N + HALO 20000 20000 20000 20000 ;
- u_channel_store/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1088000 1711840 ) N + HALO 20000 20000 20000 20000 ;
- u_posterior_store/u_sram_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2156320 1639280 ) N + HALO 20000 20000 20000 20000 ;
END COMPONENTS
END DESIGN
