VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 25 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10000 10000 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 50000 10000 ) N ;
    - clkbuf_1_0__f_core_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 30000 20000 ) N ;
    - clkbuf_1_1__f_core_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 70000 20000 ) N ;
    - clkbuf_0_u_alpha_gclk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 20000 30000 ) N ;
    - u_alpha/u_clock_gate/u_cell sg13g2_slgcp_1 + PLACED ( 25000 25000 ) N ;
    - u_alpha/u_core/state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 12000 35000 ) N ;
    - u_alpha/u_core/state\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 18000 35000 ) N ;
    - u_alpha/u_core/state\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 24000 35000 ) N ;
    - u_alpha/count$_DFFE_PN0P_ sg13g2_sdfrbpq_2 + PLACED ( 30000 35000 ) N ;
    - u_alpha/_10_ sg13g2_nand2_1 + PLACED ( 28000 28000 ) N ;
    - u_beta/data\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 30000 ) N ;
    - u_beta/data\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 46000 30000 ) N ;
    - u_beta/_20_ sg13g2_xor2_1 + PLACED ( 43000 25000 ) N ;
    - u_mem/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 60000 30000 ) N ;
    - u_mem/request$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 75000 25000 ) N ;
    - u_mem/_30_ sg13g2_inv_1 + PLACED ( 78000 25000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 44000 20000 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 45000 20000 ) N ;
    - rebuffer3 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 50000 25000 ) N ;
    - input4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 40000 5000 ) N ;
    - output5 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 60000 5000 ) N ;
    - fanout6 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 20000 25000 ) N ;
    - spare_i0_tielo sg13g2_tielo + PLACED ( 80000 40000 ) N ;
    - port_diode_0 sg13g2_antennanp + SOURCE DIST + PLACED ( 50000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 50000 0 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 40000 0 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 60000 0 ) N ;
END PINS
NETS 25 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ( port_diode_0 A ) + USE CLOCK
      + ROUTED Metal3 ( 50000 0 ) ( * 10000 )
      NEW Metal2 ( 50000 10000 ) Via2_YX ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( clkbuf_1_0__f_core_clk A ) ( clkbuf_1_1__f_core_clk A ) + USE CLOCK
      + ROUTED Metal4 ( 30000 10000 ) ( 70000 * )
      NEW Metal3 ( 30000 10000 ) ( * 20000 )
      NEW Metal3 ( 70000 10000 ) ( * 20000 ) ;
    - clknet_1_0__leaf_core_clk ( clkbuf_1_0__f_core_clk X ) ( u_alpha/u_clock_gate/u_cell CLK )
      ( u_beta/data\[0\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 25000 20000 ) ( 40000 * ) ;
    - clknet_1_1__leaf_core_clk ( clkbuf_1_1__f_core_clk X ) ( u_beta/data\[1\]$_DFF_PN0_ CLK )
      ( u_mem/u_sram A_CLK ) ( u_mem/request$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 46000 20000 ) ( 75000 * ) ;
    - u_alpha/gclk ( u_alpha/u_clock_gate/u_cell GCLK ) ( clkbuf_0_u_alpha_gclk A ) ( u_alpha/count$_DFFE_PN0P_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 20000 25000 ) ( 30000 * ) ;
    - clknet_0_u_alpha_gclk ( clkbuf_0_u_alpha_gclk X ) ( u_alpha/u_core/state\[0\]$_DFF_PN0_ CLK )
      ( u_alpha/u_core/state\[1\]$_DFF_PN0_ CLK ) ( u_alpha/u_core/state\[2\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 12000 35000 ) ( 24000 * ) ;
    - u_alpha/enable ( u_alpha/_10_ Y ) ( u_alpha/u_clock_gate/u_cell GATE ) + USE SIGNAL ;
    - u_alpha/count ( u_alpha/count$_DFFE_PN0P_ Q ) ( u_alpha/_10_ B ) + USE SIGNAL ;
    - u_alpha/u_core/state\[0\] ( u_alpha/u_core/state\[0\]$_DFF_PN0_ Q ) ( u_alpha/u_core/state\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_alpha/u_core/state\[1\] ( u_alpha/u_core/state\[1\]$_DFF_PN0_ Q ) ( u_alpha/u_core/state\[2\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_alpha/u_core/state\[2\] ( u_alpha/u_core/state\[2\]$_DFF_PN0_ Q ) ( u_beta/_20_ B ) + USE SIGNAL ;
    - u_beta/mix ( u_beta/_20_ X ) ( fanout6 A ) ( u_mem/request$_DFF_PN0_ D ) + USE SIGNAL ;
    - net6 ( fanout6 X ) ( u_alpha/u_core/state\[0\]$_DFF_PN0_ D ) ( u_alpha/count$_DFFE_PN0P_ D ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( input4 A ) + USE SIGNAL ;
    - net4 ( input4 X ) ( u_beta/_20_ A ) + USE SIGNAL ;
    - u_mem/dout\[0\] ( u_mem/u_sram A_DOUT\[0\] ) ( u_beta/data\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_beta/data\[0\] ( u_beta/data\[0\]$_DFF_PN0_ Q ) ( output5 A ) ( hold1 A ) + USE SIGNAL ;
    - out_data ( output5 X ) ( PIN out_data ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 X ) ( u_beta/data\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_beta/data\[1\] ( u_beta/data\[1\]$_DFF_PN0_ Q ) ( u_mem/u_sram A_WEN ) + USE SIGNAL ;
    - u_mem/request ( u_mem/request$_DFF_PN0_ Q ) ( rebuffer3 A ) ( u_mem/u_sram A_REN ) + USE SIGNAL ;
    - net3 ( rebuffer3 X ) ( u_alpha/_10_ A ) ( u_mem/_30_ A ) + USE SIGNAL ;
    - u_mem/enable ( u_mem/_30_ Y ) ( u_mem/u_sram A_MEN ) + USE SIGNAL ;
    - spare_lo ( spare_i0_tielo L_LO ) ( u_mem/u_sram A_BIST_EN ) + USE SIGNAL ;
END NETS
END DESIGN
