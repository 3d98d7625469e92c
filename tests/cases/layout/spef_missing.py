#!/usr/bin/env python3
"""Write the parasitics of spef_missing.def, with the net clknet_0_hclk left out.

The file is written into the build folder at test time. Every other net is
annotated, and the cells' names hold a '/' as the flow's flat layouts do, so
the clock figures must refuse it for that one driver alone.
"""

import sys

PARASITICS = """*SPEF "ieee 1481-1999"
*DESIGN "spef_missing"
*DATE ""
*VENDOR ""
*PROGRAM "spef_missing.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
core_clk I
hclk I

*D_NET core_clk 0.002
*CONN
*P core_clk I
*I clkbuf_0_core_clk:A I
*CAP
1 core_clk 0.001
2 clkbuf_0_core_clk:A 0.001
*RES
1 core_clk clkbuf_0_core_clk:A 10.0
*END

*D_NET clknet_0_core_clk 0.004
*CONN
*I clkbuf_0_core_clk:X O
*I u_core/first_reg:CLK I
*I u_core/second_reg:CLK I
*CAP
1 clkbuf_0_core_clk:X 0.001
2 u_core/first_reg:CLK 0.0015
3 u_core/second_reg:CLK 0.0015
*RES
1 clkbuf_0_core_clk:X u_core/first_reg:CLK 20.0
2 clkbuf_0_core_clk:X u_core/second_reg:CLK 20.0
*END

*D_NET hclk 0.002
*CONN
*P hclk I
*I clkbuf_0_hclk:A I
*CAP
1 hclk 0.001
2 clkbuf_0_hclk:A 0.001
*RES
1 hclk clkbuf_0_hclk:A 10.0
*END
"""

if __name__ == "__main__":
    with open(sys.argv[1], "w") as out:
        out.write(PARASITICS)
