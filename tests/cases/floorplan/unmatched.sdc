# a port name that the design does not have
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_input_delay 1.0 -clock core_clk [get_ports in_valdi]
