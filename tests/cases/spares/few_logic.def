VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 63 ;
    - u_store/u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_unit/capture_reg sg13g2_sdfrbpq_1 + PLACED ( 10000 200000 ) N ;
    - u_unit/count_reg sg13g2_sdfrbpq_1 + PLACED ( 20000 210000 ) N ;
    - spare_a_0 sg13g2_nand2_1 + FIXED ( 30000 220000 ) N ;
    - spare_a_1 sg13g2_nand2_1 + FIXED ( 31000 220000 ) N ;
    - spare_a_2 sg13g2_nand2_1 + FIXED ( 32000 220000 ) N ;
    - spare_a_3 sg13g2_nand2_1 + FIXED ( 33000 220000 ) N ;
    - spare_a_4 sg13g2_nand2_1 + FIXED ( 34000 220000 ) N ;
    - spare_a_5 sg13g2_nand2_1 + FIXED ( 35000 220000 ) N ;
    - spare_a_6 sg13g2_nand2_1 + FIXED ( 36000 220000 ) N ;
    - spare_a_7 sg13g2_nand2_1 + FIXED ( 37000 220000 ) N ;
    - spare_a_8 sg13g2_nand2_1 + FIXED ( 38000 220000 ) N ;
    - spare_a_9 sg13g2_nand2_1 + FIXED ( 39000 220000 ) N ;
    - spare_a_10 sg13g2_nand2_1 + FIXED ( 40000 220000 ) N ;
    - spare_a_11 sg13g2_nand2_1 + FIXED ( 41000 220000 ) N ;
    - spare_a_12 sg13g2_nand2_1 + FIXED ( 42000 220000 ) N ;
    - spare_a_13 sg13g2_nand2_1 + FIXED ( 43000 220000 ) N ;
    - spare_a_14 sg13g2_nand2_1 + FIXED ( 44000 220000 ) N ;
    - spare_a_15 sg13g2_nand2_1 + FIXED ( 45000 220000 ) N ;
    - spare_a_16 sg13g2_nand2_1 + FIXED ( 46000 220000 ) N ;
    - spare_a_17 sg13g2_nand2_1 + FIXED ( 47000 220000 ) N ;
    - spare_a_18 sg13g2_nand2_1 + FIXED ( 48000 220000 ) N ;
    - spare_a_19 sg13g2_nand2_1 + FIXED ( 49000 220000 ) N ;
    - spare_a_20 sg13g2_nand2_1 + FIXED ( 50000 220000 ) N ;
    - spare_a_21 sg13g2_nand2_1 + FIXED ( 51000 220000 ) N ;
    - spare_a_22 sg13g2_nand2_1 + FIXED ( 52000 220000 ) N ;
    - spare_a_23 sg13g2_nand2_1 + FIXED ( 53000 220000 ) N ;
    - spare_a_24 sg13g2_nand2_1 + FIXED ( 54000 220000 ) N ;
    - spare_a_25 sg13g2_nand2_1 + FIXED ( 55000 220000 ) N ;
    - spare_a_26 sg13g2_nand2_1 + FIXED ( 56000 220000 ) N ;
    - spare_a_27 sg13g2_nand2_1 + FIXED ( 57000 220000 ) N ;
    - spare_a_28 sg13g2_nand2_1 + FIXED ( 58000 220000 ) N ;
    - spare_a_29 sg13g2_nand2_1 + FIXED ( 59000 220000 ) N ;
    - spare_a_30 sg13g2_nand2_1 + FIXED ( 60000 220000 ) N ;
    - spare_a_31 sg13g2_nand2_1 + FIXED ( 61000 220000 ) N ;
    - spare_a_32 sg13g2_nand2_1 + FIXED ( 62000 220000 ) N ;
    - spare_a_33 sg13g2_nand2_1 + FIXED ( 63000 220000 ) N ;
    - spare_a_34 sg13g2_nand2_1 + FIXED ( 64000 220000 ) N ;
    - spare_a_35 sg13g2_nand2_1 + FIXED ( 65000 220000 ) N ;
    - spare_a_36 sg13g2_nand2_1 + FIXED ( 66000 220000 ) N ;
    - spare_a_37 sg13g2_nand2_1 + FIXED ( 67000 220000 ) N ;
    - spare_a_38 sg13g2_nand2_1 + FIXED ( 68000 220000 ) N ;
    - spare_a_39 sg13g2_nand2_1 + FIXED ( 69000 220000 ) N ;
    - spare_a_40 sg13g2_buf_1 + FIXED ( 70000 220000 ) N ;
    - spare_a_41 sg13g2_buf_1 + FIXED ( 71000 220000 ) N ;
    - spare_a_42 sg13g2_buf_1 + FIXED ( 72000 220000 ) N ;
    - spare_a_43 sg13g2_buf_1 + FIXED ( 73000 220000 ) N ;
    - spare_a_44 sg13g2_buf_1 + FIXED ( 74000 220000 ) N ;
    - spare_a_45 sg13g2_buf_1 + FIXED ( 75000 220000 ) N ;
    - spare_a_46 sg13g2_buf_1 + FIXED ( 76000 220000 ) N ;
    - spare_a_47 sg13g2_buf_1 + FIXED ( 77000 220000 ) N ;
    - spare_a_48 sg13g2_buf_1 + FIXED ( 78000 220000 ) N ;
    - spare_a_49 sg13g2_buf_1 + FIXED ( 79000 220000 ) N ;
    - spare_a_50 sg13g2_buf_4 + FIXED ( 80000 220000 ) N ;
    - spare_a_51 sg13g2_buf_4 + FIXED ( 81000 220000 ) N ;
    - spare_a_52 sg13g2_buf_4 + FIXED ( 82000 220000 ) N ;
    - spare_a_53 sg13g2_buf_4 + FIXED ( 83000 220000 ) N ;
    - spare_a_54 sg13g2_buf_4 + FIXED ( 84000 220000 ) N ;
    - spare_a_55 sg13g2_tiehi + FIXED ( 85000 220000 ) N ;
    - spare_a_56 sg13g2_tiehi + FIXED ( 86000 220000 ) N ;
    - spare_a_57 sg13g2_tiehi + FIXED ( 87000 220000 ) N ;
    - spare_a_58 sg13g2_tiehi + FIXED ( 88000 220000 ) N ;
    - spare_a_59 sg13g2_tiehi + FIXED ( 89000 220000 ) N ;
END COMPONENTS
NETS 1 ;
    - capture_d ( u_store/u_sram A_DOUT[0] ) ( u_unit/capture_reg D ) ;
END NETS
END DESIGN
