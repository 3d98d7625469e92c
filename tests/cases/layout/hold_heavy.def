VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 41580 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 15120 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 18900 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 22680 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_core/state_reg sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) N ;
- u_core/_101_ sg13g2_nand2_1 + PLACED ( 19200 7560 ) N ;
- u_core/_102_ sg13g2_inv_1 + PLACED ( 9600 11340 ) FS ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 14400 11340 ) FS ;
- u_core/hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 15120 ) N ;
- hold3 sg13g2_buf_1 + PLACED ( 14400 15120 ) N ;
END COMPONENTS
END DESIGN
