VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flop_added ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 200000 ) ;
ROW ROW_1 CoreSite 824480 23780 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 824480 27560 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 824480 31340 FS DO 150 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_store/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 20000 ) N + HALO 20000 20000 20000 20000 ;
    - u_core/first_reg sg13g2_sdfrbpq_1 + PLACED ( 824480 23780 ) FS ;
    - clkbuf_0_core_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 841280 23780 ) FS ;
    - u_core/_101_ sg13g2_nand2_1 + PLACED ( 847520 23780 ) FS ;
    - u_core/_102_ sg13g2_inv_1 + PLACED ( 849440 23780 ) FS ;
    - FILLER_0_55 sg13g2_fill_2 + SOURCE DIST + PLACED ( 850880 23780 ) FS ;
    - u_core/second_reg sg13g2_sdfrbpq_1 + PLACED ( 824480 27560 ) N ;
    - u_core/_103_ sg13g2_a21oi_1 + PLACED ( 841280 27560 ) N ;
    - u_core/_104_ sg13g2_o21ai_1 + PLACED ( 843680 27560 ) N ;
    - u_core/_105_ sg13g2_inv_1 + PLACED ( 846080 27560 ) N ;
    - u_core/third_reg sg13g2_sdfrbpq_1 + PLACED ( 824480 31340 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 841760 199640 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 846560 199640 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 851360 199640 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_core/first_reg CLK ) ( u_core/second_reg CLK ) ( u_core/third_reg CLK )
      ( u_store/u_sram A_CLK ) + USE CLOCK ;
    - din ( PIN din ) ( u_core/_101_ A ) + USE SIGNAL ;
    - _001_ ( u_core/_101_ Y ) ( u_core/first_reg D ) + USE SIGNAL
      + ROUTED Metal2 ( 848000 24500 ) ( 830000 * )
      NEW Metal1 ( 848000 24500 ) Via1_XY ;
    - _002_ ( u_core/first_reg Q ) ( u_core/_102_ A ) ( u_core/_101_ B ) + USE SIGNAL ;
    - _003_ ( u_core/_102_ Y ) ( u_core/_103_ A1 ) + USE SIGNAL ;
    - _004_ ( u_core/_103_ Y ) ( u_core/second_reg D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_core/second_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
