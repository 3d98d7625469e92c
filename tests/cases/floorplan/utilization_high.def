# written by make_cases.py: utilization_high.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 539200 342400 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 1040 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 318620 FS DO 1040 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- u_channel_store/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
