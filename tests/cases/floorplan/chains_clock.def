# written by make_cases.py: chains_clock.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prase_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1999360 1264720 ) ;
COMPONENTS 16 ;
- chain_0_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
- chain_0_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 110000 100000 ) N ;
- scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 50000 100000 ) N ;
- chain_1_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 110000 ) N ;
- chain_1_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 110000 110000 ) N ;
- scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 50000 110000 ) N ;
- chain_2_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 120000 ) N ;
- chain_2_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 110000 120000 ) N ;
- scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 50000 120000 ) N ;
- chain_3_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 130000 ) N ;
- chain_3_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 110000 130000 ) N ;
- scan_out_buffer_3 sg13g2_buf_2 + PLACED ( 50000 130000 ) N ;
- chain_4_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 140000 ) N ;
- chain_4_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 110000 140000 ) N ;
- chain_4_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 120000 140000 ) N ;
- scan_out_buffer_4 sg13g2_buf_2 + PLACED ( 50000 140000 ) N ;
END COMPONENTS
PINS 12 ;
- scan_in[0] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[2] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[2] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[3] + NET scan_in\[3\] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[3] + NET scan_out\[3\] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[4] + NET scan_in\[4\] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[4] + NET scan_out\[4\] + DIRECTION OUTPUT + USE SIGNAL ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 34 ;
- scan_in\[0\] ( PIN scan_in\[0\] ) ( chain_0_reg_0 SCD ) ;
- data_0_0 ( chain_0_reg_0 D ) ;
- chain_0_q_0 ( chain_0_reg_0 Q ) ( chain_0_reg_1 SCD ) ;
- data_0_1 ( chain_0_reg_1 D ) ;
- chain_0_q_1 ( chain_0_reg_1 Q ) ( scan_out_buffer_0 A ) ;
- scan_out\[0\] ( PIN scan_out\[0\] ) ( scan_out_buffer_0 X ) ;
- scan_in\[1\] ( PIN scan_in\[1\] ) ( chain_1_reg_0 SCD ) ;
- data_1_0 ( chain_1_reg_0 D ) ;
- chain_1_q_0 ( chain_1_reg_0 Q ) ( chain_1_reg_1 SCD ) ;
- data_1_1 ( chain_1_reg_1 D ) ;
- chain_1_q_1 ( chain_1_reg_1 Q ) ( scan_out_buffer_1 A ) ;
- scan_out\[1\] ( PIN scan_out\[1\] ) ( scan_out_buffer_1 X ) ;
- scan_in\[2\] ( PIN scan_in\[2\] ) ( chain_2_reg_0 SCD ) ;
- data_2_0 ( chain_2_reg_0 D ) ;
- chain_2_q_0 ( chain_2_reg_0 Q ) ( chain_2_reg_1 SCD ) ;
- data_2_1 ( chain_2_reg_1 D ) ;
- chain_2_q_1 ( chain_2_reg_1 Q ) ( scan_out_buffer_2 A ) ;
- scan_out\[2\] ( PIN scan_out\[2\] ) ( scan_out_buffer_2 X ) ;
- scan_in\[3\] ( PIN scan_in\[3\] ) ( chain_3_reg_0 SCD ) ;
- data_3_0 ( chain_3_reg_0 D ) ;
- chain_3_q_0 ( chain_3_reg_0 Q ) ( chain_3_reg_1 SCD ) ;
- data_3_1 ( chain_3_reg_1 D ) ;
- chain_3_q_1 ( chain_3_reg_1 Q ) ( scan_out_buffer_3 A ) ;
- scan_out\[3\] ( PIN scan_out\[3\] ) ( scan_out_buffer_3 X ) ;
- scan_in\[4\] ( PIN scan_in\[4\] ) ( chain_4_reg_0 SCD ) ;
- data_4_0 ( chain_4_reg_0 D ) ;
- chain_4_q_0 ( chain_4_reg_0 Q ) ( chain_4_reg_1 SCD ) ;
- data_4_1 ( chain_4_reg_1 D ) ;
- chain_4_q_1 ( chain_4_reg_1 Q ) ( chain_4_reg_2 SCD ) ;
- data_4_2 ( chain_4_reg_2 D ) ;
- chain_4_q_2 ( chain_4_reg_2 Q ) ( scan_out_buffer_4 A ) ;
- scan_out\[4\] ( PIN scan_out\[4\] ) ( scan_out_buffer_4 X ) ;
- core_clk ( PIN core_clk ) ( chain_0_reg_0 CLK ) ( chain_0_reg_1 CLK ) ( chain_1_reg_0 CLK ) ( chain_1_reg_1 CLK ) ( chain_2_reg_0 CLK ) ( chain_2_reg_1 CLK ) ;
- hclk ( PIN hclk ) ( chain_3_reg_0 CLK ) ( chain_3_reg_1 CLK ) ( chain_4_reg_0 CLK ) ( chain_4_reg_1 CLK ) ( chain_4_reg_2 CLK ) ;
END NETS
END DESIGN
