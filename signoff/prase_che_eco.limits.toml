# Prase-CHE second stepping: sign-off limits
# Every limit of the base stepping's file (signoff/prase_che.limits.toml) is
# repeated here, since an included file can't set a bar twice: kind, kit,
# cells, ir_drop_pct, routing layers, clocks with their periods and setup
# uncertainty, port drivers, loads and budgets, and the goals. The second
# stepping tightens two of them after netlist freeze: maximum transition
# 0.8 ns, and hold uncertainty 0.06 ns on both clocks in both modes.

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# maximum transition on core nets, second stepping
[timing]
max_slew_ns = 0.8

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.6]

# clocks, scan shift mode: both clock ports carry the 20 MHz shift clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.6]

# every port: neighbour's driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# west edge, front end, against core_clk; in_ready gets the same share
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# east edge, decoder, against core_clk
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.75]

# north edge, AHB fabric, against hclk; the fabric runs to four trackers
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 40

# throughput: one window per 4 x 4,096/LANES + 904 cycles (5,000 with four lanes)
[[goal]]
figure = "throughput_ratio"
value = "bench_window_cycles / (16384 / bench_lanes + 904)"
max = 1.0

# latency from the last input element to the first LLR: 4 x 4,096/LANES + 400 cycles (4,496 with four lanes)
[[goal]]
figure = "latency_ratio"
value = "bench_latency_cycles / (16384 / bench_lanes + 400)"
max = 1.0

# outline, fixed at RTL freeze: die 2,282.08 x 1,427.26 um (1.6:1, 52% at the floorplan)
[[goal]]
figure = "die_area_um2"
min = 3257000
max = 3257250
