# written by make_cases.py: layers_pin.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1999360 1264720 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 4082 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1240940 FS DO 4082 BY 1 STEP 480 0 ;
PINS 1 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal1 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 400000 ) N ;
END PINS
END DESIGN
