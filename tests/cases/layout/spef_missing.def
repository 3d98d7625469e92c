VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spef_missing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 41580 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 15120 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 18900 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 22680 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_core/first_reg sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) N ;
- u_core/second_reg sg13g2_sdfrbpq_1 + PLACED ( 9600 11340 ) FS ;
- u_fabric/flag_reg sg13g2_sdfrbpq_1 + PLACED ( 9600 15120 ) N ;
- clkbuf_0_core_clk sg13g2_buf_8 + PLACED ( 24000 7560 ) N ;
- clkbuf_0_hclk sg13g2_buf_8 + PLACED ( 24000 15120 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 9450 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 17010 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
- clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_core/first_reg CLK ) ( u_core/second_reg CLK ) + USE CLOCK ;
- hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
- clknet_0_hclk ( clkbuf_0_hclk X ) ( u_fabric/flag_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
