create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
