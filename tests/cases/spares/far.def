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
    - spare_a_0 sg13g2_nand2_1 + FIXED ( 600000 600000 ) N ;
    - spare_a_1 sg13g2_nand2_1 + FIXED ( 602000 600000 ) N ;
    - spare_a_2 sg13g2_nand2_1 + FIXED ( 604000 600000 ) N ;
    - spare_a_3 sg13g2_nand2_1 + FIXED ( 606000 600000 ) N ;
    - spare_a_4 sg13g2_nand2_1 + FIXED ( 608000 600000 ) N ;
    - spare_a_5 sg13g2_nand2_1 + FIXED ( 610000 600000 ) N ;
    - spare_a_6 sg13g2_nand2_1 + FIXED ( 612000 600000 ) N ;
    - spare_a_7 sg13g2_nand2_1 + FIXED ( 614000 600000 ) N ;
    - spare_a_8 sg13g2_nand2_1 + FIXED ( 616000 600000 ) N ;
    - spare_a_9 sg13g2_nand2_1 + FIXED ( 618000 600000 ) N ;
    - spare_a_10 sg13g2_nand2_1 + FIXED ( 620000 600000 ) N ;
    - spare_a_11 sg13g2_nand2_1 + FIXED ( 622000 600000 ) N ;
    - spare_a_12 sg13g2_nand2_1 + FIXED ( 624000 600000 ) N ;
    - spare_a_13 sg13g2_nand2_1 + FIXED ( 626000 600000 ) N ;
    - spare_a_14 sg13g2_nand2_1 + FIXED ( 628000 600000 ) N ;
    - spare_a_15 sg13g2_nand2_1 + FIXED ( 630000 600000 ) N ;
    - spare_a_16 sg13g2_nand2_1 + FIXED ( 632000 600000 ) N ;
    - spare_a_17 sg13g2_nand2_1 + FIXED ( 634000 600000 ) N ;
    - spare_a_18 sg13g2_nand2_1 + FIXED ( 636000 600000 ) N ;
    - spare_a_19 sg13g2_nand2_1 + FIXED ( 638000 600000 ) N ;
    - spare_a_20 sg13g2_nand2_1 + FIXED ( 640000 600000 ) N ;
    - spare_a_21 sg13g2_nand2_1 + FIXED ( 642000 600000 ) N ;
    - spare_a_22 sg13g2_nand2_1 + FIXED ( 644000 600000 ) N ;
    - spare_a_23 sg13g2_nand2_1 + FIXED ( 646000 600000 ) N ;
    - spare_a_24 sg13g2_nand2_1 + FIXED ( 648000 600000 ) N ;
    - spare_a_25 sg13g2_nand2_1 + FIXED ( 650000 600000 ) N ;
    - spare_a_26 sg13g2_nand2_1 + FIXED ( 652000 600000 ) N ;
    - spare_a_27 sg13g2_nand2_1 + FIXED ( 654000 600000 ) N ;
    - spare_a_28 sg13g2_nand2_1 + FIXED ( 656000 600000 ) N ;
    - spare_a_29 sg13g2_nand2_1 + FIXED ( 658000 600000 ) N ;
    - spare_a_30 sg13g2_nand2_1 + FIXED ( 660000 600000 ) N ;
    - spare_a_31 sg13g2_nand2_1 + FIXED ( 662000 600000 ) N ;
    - spare_a_32 sg13g2_nand2_1 + FIXED ( 664000 600000 ) N ;
    - spare_a_33 sg13g2_nand2_1 + FIXED ( 666000 600000 ) N ;
    - spare_a_34 sg13g2_nand2_1 + FIXED ( 668000 600000 ) N ;
    - spare_a_35 sg13g2_nand2_1 + FIXED ( 670000 600000 ) N ;
    - spare_a_36 sg13g2_nand2_1 + FIXED ( 672000 600000 ) N ;
    - spare_a_37 sg13g2_nand2_1 + FIXED ( 674000 600000 ) N ;
    - spare_a_38 sg13g2_nand2_1 + FIXED ( 676000 600000 ) N ;
    - spare_a_39 sg13g2_nand2_1 + FIXED ( 678000 600000 ) N ;
    - spare_a_40 sg13g2_nand2_1 + FIXED ( 680000 600000 ) N ;
    - spare_a_41 sg13g2_nand2_1 + FIXED ( 682000 600000 ) N ;
    - spare_a_42 sg13g2_nand2_1 + FIXED ( 684000 600000 ) N ;
    - spare_a_43 sg13g2_nand2_1 + FIXED ( 686000 600000 ) N ;
    - spare_a_44 sg13g2_nand2_1 + FIXED ( 688000 600000 ) N ;
    - spare_a_45 sg13g2_nand2_1 + FIXED ( 690000 600000 ) N ;
    - spare_a_46 sg13g2_nand2_1 + FIXED ( 692000 600000 ) N ;
    - spare_a_47 sg13g2_nand2_1 + FIXED ( 694000 600000 ) N ;
    - spare_a_48 sg13g2_nand2_1 + FIXED ( 696000 600000 ) N ;
    - spare_a_49 sg13g2_nand2_1 + FIXED ( 698000 600000 ) N ;
    - spare_a_50 sg13g2_nand2_1 + FIXED ( 700000 600000 ) N ;
    - spare_a_51 sg13g2_nand2_1 + FIXED ( 702000 600000 ) N ;
    - spare_a_52 sg13g2_nand2_1 + FIXED ( 704000 600000 ) N ;
    - spare_a_53 sg13g2_nand2_1 + FIXED ( 706000 600000 ) N ;
    - spare_a_54 sg13g2_nand2_1 + FIXED ( 708000 600000 ) N ;
    - spare_a_55 sg13g2_nand2_1 + FIXED ( 710000 600000 ) N ;
    - spare_a_56 sg13g2_nand2_1 + FIXED ( 712000 600000 ) N ;
    - spare_a_57 sg13g2_nand2_1 + FIXED ( 714000 600000 ) N ;
    - spare_a_58 sg13g2_nand2_1 + FIXED ( 716000 600000 ) N ;
    - spare_a_59 sg13g2_nand2_1 + FIXED ( 718000 600000 ) N ;
END COMPONENTS
NETS 1 ;
    - capture_d ( u_store/u_sram A_DOUT[0] ) ( u_unit/capture_reg D ) ;
END NETS
END DESIGN
