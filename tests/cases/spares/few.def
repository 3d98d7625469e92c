VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 23 ;
    - u_store/u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_unit/capture_reg sg13g2_sdfrbpq_1 + PLACED ( 10000 200000 ) N ;
    - u_unit/count_reg sg13g2_sdfrbpq_1 + PLACED ( 20000 210000 ) N ;
    - spare_a_0 sg13g2_nand2_1 + FIXED ( 30000 220000 ) N ;
    - spare_a_1 sg13g2_nand2_1 + FIXED ( 32000 220000 ) N ;
    - spare_a_2 sg13g2_nand2_1 + FIXED ( 34000 220000 ) N ;
    - spare_a_3 sg13g2_nand2_1 + FIXED ( 36000 220000 ) N ;
    - spare_a_4 sg13g2_nand2_1 + FIXED ( 38000 220000 ) N ;
    - spare_a_5 sg13g2_nand2_1 + FIXED ( 40000 220000 ) N ;
    - spare_a_6 sg13g2_nand2_1 + FIXED ( 42000 220000 ) N ;
    - spare_a_7 sg13g2_nand2_1 + FIXED ( 44000 220000 ) N ;
    - spare_a_8 sg13g2_nand2_1 + FIXED ( 46000 220000 ) N ;
    - spare_a_9 sg13g2_nand2_1 + FIXED ( 48000 220000 ) N ;
    - spare_a_10 sg13g2_nand2_1 + FIXED ( 50000 220000 ) N ;
    - spare_a_11 sg13g2_nand2_1 + FIXED ( 52000 220000 ) N ;
    - spare_a_12 sg13g2_nand2_1 + FIXED ( 54000 220000 ) N ;
    - spare_a_13 sg13g2_nand2_1 + FIXED ( 56000 220000 ) N ;
    - spare_a_14 sg13g2_nand2_1 + FIXED ( 58000 220000 ) N ;
    - spare_a_15 sg13g2_nand2_1 + FIXED ( 60000 220000 ) N ;
    - spare_a_16 sg13g2_nand2_1 + FIXED ( 62000 220000 ) N ;
    - spare_a_17 sg13g2_nand2_1 + FIXED ( 64000 220000 ) N ;
    - spare_a_18 sg13g2_nand2_1 + FIXED ( 66000 220000 ) N ;
    - spare_a_19 sg13g2_nand2_1 + FIXED ( 68000 220000 ) N ;
END COMPONENTS
NETS 1 ;
    - capture_d ( u_store/u_sram A_DOUT[0] ) ( u_unit/capture_reg D ) ;
END NETS
END DESIGN
