# written by make_cases.py: pins_side.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1999360 1264720 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 4082 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1240940 FS DO 4082 BY 1 STEP 480 0 ;
PINS 4 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1999360 400000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1999360 420000 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000000 1264720 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000000 0 ) N ;
END PINS
END DESIGN
