# Prase-CHE four-lane grade, second stepping, sign-off configuration

include = ["signoff/prase_che_l4.limits.toml", "signoff/prase_che.common.toml", "signoff/prase_che_l4.sources.toml"]

# the patched RTL, bench and model, which make writes from eco/
design = "designs/prase_che_l4_eco.json"

[files]
synth = "build/prase_che_l4_eco/synth/prase_che_l4.v"
def = "build/prase_che_l4_eco/final/prase_che_l4.def"
gds = "build/prase_che_l4_eco/final/prase_che_l4.gds"

# the stepping's own testbench: 300 drops with the count held at 255, and
# REVISION at 0x01C
[[extra_bench]]
top = "prase_che_l4_stepping_tb"
files = ["tests/stepping/prase_che_l4_stepping_tb.sv"]
plusargs = ["+stepping=2"]

# the reset checks at the AHB port: reports after a fabric reset, and DESC
# writes around the core's reset
[[extra_bench]]
top = "prase_che_l4_reset_tb"
files = ["tests/resets/prase_che_l4_reset_tb.sv"]
plusargs = ["+hclk_phase_ns=3.1"]

[[mode]]
name = "func"
sdc = ["constraints/prase_che.sdc", "constraints/prase_che_l4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prase_che.sdc", "constraints/prase_che_l4.sdc"]

# The stepping rewires spare cells of the routed grade in metal alone, so
# every cell, filler and tap stays where it was, and the pins, outline and
# clock tree with them.
[frozen]
start = "build/prase_che_l4/final/prase_che_l4.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the second stepping is a metal-only functional ECO on the signed-off grade's spare cells"

# metal only: no cell added, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
