# Prase-CHE second stepping, sign-off configuration

include = ["signoff/prase_che_eco.limits.toml", "signoff/prase_che.common.toml", "signoff/prase_che.sources.toml"]

design = "design.json"

[files]
synth = "build/prase_che/synth/prase_che.v"
def = "build/prase_che_eco/final/prase_che.def"
gds = "build/prase_che_eco/final/prase_che.gds"

# the rate test: full windows across the Doppler rate's range, compared
# with the model's outputs
[[extra_bench]]
top = "prase_che_rate_tb"
files = ["tests/rate/prase_che_rate_tb.sv"]
plusargs = ["+cases=tests/cases/rate/"]

# the reset checks at the AHB port: reports after a fabric reset, and DESC
# writes around the core's reset
[[extra_bench]]
top = "prase_che_reset_tb"
files = ["tests/resets/prase_che_reset_tb.sv"]
plusargs = ["+hclk_phase_ns=3.1"]

[[mode]]
name = "func"
sdc = ["constraints/prase_che.sdc", "eco/prase_che_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prase_che.sdc", "eco/prase_che_eco.sdc"]

# The ECO starts from the routed base and keeps its logic, ports, pins and
# their order, outline and clock tree.
[frozen]
start = "build/prase_che/final/prase_che.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the second stepping is a hold and transition ECO on the signed-off base"

# at most 1,000 cells added or resized
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 1000

# at most 3% of the base's placed cells moved by legalization: 50,983 in the
# base's sign-off run r09 (placed_cells), so 1,529
[[goal]]
figure = "cells_moved"
max = 1529
