VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 41580 ) ;
COMPONENTS 2 ;
- u_core/state_reg sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) N ;
- u_core/_101_ sg13g2_nand2_1 + PLACED ( 19200 7560 ) N ;
END COMPONENTS
END DESIGN
