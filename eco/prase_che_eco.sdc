# Prase-CHE second stepping, read after the base constraints in both modes

# hold uncertainty of the second stepping
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk hclk}]

# maximum transition of the second stepping
set_max_transition 0.8 [current_design]
