# written by make_cases.py: density_bin.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 241260 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20000 27560 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20000 31340 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20000 35120 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20000 38900 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20000 42680 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20000 46460 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20000 50240 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20000 54020 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20000 57800 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20000 61580 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20000 65360 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20000 69140 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20000 72920 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20000 76700 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20000 80480 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20000 84260 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20000 88040 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20000 91820 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20000 95600 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20000 99380 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20000 103160 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20000 106940 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20000 110720 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20000 114500 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20000 118280 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20000 122060 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20000 125840 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20000 129620 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20000 133400 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20000 137180 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20000 140960 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20000 144740 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20000 148520 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20000 152300 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20000 156080 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20000 159860 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20000 163640 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20000 167420 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 20000 171200 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 20000 174980 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 20000 178760 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 20000 182540 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 20000 186320 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 20000 190100 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 20000 193880 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 20000 197660 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 20000 201440 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 20000 205220 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 20000 209000 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 20000 212780 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 20000 216560 N DO 416 BY 1 STEP 480 0 ;
COMPONENTS 40 ;
- fill_0_0 sg13g2_inv_16 + PLACED ( 20000 20000 ) N ;
- fill_0_1 sg13g2_inv_16 + PLACED ( 29120 20000 ) N ;
- fill_0_2 sg13g2_inv_16 + PLACED ( 38240 20000 ) N ;
- fill_0_3 sg13g2_inv_16 + PLACED ( 47360 20000 ) N ;
- fill_1_0 sg13g2_inv_16 + PLACED ( 20000 23780 ) FS ;
- fill_1_1 sg13g2_inv_16 + PLACED ( 29120 23780 ) FS ;
- fill_1_2 sg13g2_inv_16 + PLACED ( 38240 23780 ) FS ;
- fill_1_3 sg13g2_inv_16 + PLACED ( 47360 23780 ) FS ;
- fill_2_0 sg13g2_inv_16 + PLACED ( 20000 27560 ) N ;
- fill_2_1 sg13g2_inv_16 + PLACED ( 29120 27560 ) N ;
- fill_2_2 sg13g2_inv_16 + PLACED ( 38240 27560 ) N ;
- fill_2_3 sg13g2_inv_16 + PLACED ( 47360 27560 ) N ;
- fill_3_0 sg13g2_inv_16 + PLACED ( 20000 31340 ) FS ;
- fill_3_1 sg13g2_inv_16 + PLACED ( 29120 31340 ) FS ;
- fill_3_2 sg13g2_inv_16 + PLACED ( 38240 31340 ) FS ;
- fill_3_3 sg13g2_inv_16 + PLACED ( 47360 31340 ) FS ;
- fill_4_0 sg13g2_inv_16 + PLACED ( 20000 35120 ) N ;
- fill_4_1 sg13g2_inv_16 + PLACED ( 29120 35120 ) N ;
- fill_4_2 sg13g2_inv_16 + PLACED ( 38240 35120 ) N ;
- fill_4_3 sg13g2_inv_16 + PLACED ( 47360 35120 ) N ;
- fill_5_0 sg13g2_inv_16 + PLACED ( 20000 38900 ) FS ;
- fill_5_1 sg13g2_inv_16 + PLACED ( 29120 38900 ) FS ;
- fill_5_2 sg13g2_inv_16 + PLACED ( 38240 38900 ) FS ;
- fill_5_3 sg13g2_inv_16 + PLACED ( 47360 38900 ) FS ;
- fill_6_0 sg13g2_inv_16 + PLACED ( 20000 42680 ) N ;
- fill_6_1 sg13g2_inv_16 + PLACED ( 29120 42680 ) N ;
- fill_6_2 sg13g2_inv_16 + PLACED ( 38240 42680 ) N ;
- fill_6_3 sg13g2_inv_16 + PLACED ( 47360 42680 ) N ;
- fill_7_0 sg13g2_inv_16 + PLACED ( 20000 46460 ) FS ;
- fill_7_1 sg13g2_inv_16 + PLACED ( 29120 46460 ) FS ;
- fill_7_2 sg13g2_inv_16 + PLACED ( 38240 46460 ) FS ;
- fill_7_3 sg13g2_inv_16 + PLACED ( 47360 46460 ) FS ;
- fill_8_0 sg13g2_inv_16 + PLACED ( 20000 50240 ) N ;
- fill_8_1 sg13g2_inv_16 + PLACED ( 29120 50240 ) N ;
- fill_8_2 sg13g2_inv_16 + PLACED ( 38240 50240 ) N ;
- fill_8_3 sg13g2_inv_16 + PLACED ( 47360 50240 ) N ;
- fill_9_0 sg13g2_inv_16 + PLACED ( 20000 54020 ) FS ;
- fill_9_1 sg13g2_inv_16 + PLACED ( 29120 54020 ) FS ;
- fill_9_2 sg13g2_inv_16 + PLACED ( 38240 54020 ) FS ;
- fill_9_3 sg13g2_inv_16 + PLACED ( 47360 54020 ) FS ;
END COMPONENTS
END DESIGN
