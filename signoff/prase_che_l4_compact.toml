# Prase-CHE four-lane grade, compact derivative, sign-off configuration

include = ["signoff/prase_che_l4_compact.limits.toml", "signoff/prase_che.common.toml",
  "signoff/prase_che_l4_compact.sources.toml"]

# the second stepping's patched RTL, bench and model, which make writes from eco/
design = "designs/prase_che_l4_eco.json"

[files]
synth = "build/prase_che_l4_compact/synth/prase_che_l4.v"
def = "build/prase_che_l4_compact/final/prase_che_l4.def"
gds = "build/prase_che_l4_compact/final/prase_che_l4.gds"

# the second stepping's own testbench: 300 drops with the count held at
# 255, and REVISION at 0x01C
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

# the feed points are generated from the routed layout's supply stripes
[[rebuilt]]
built = "build/prase_che_l4_compact/power/prase_che_l4_compact.sources.toml"
committed = "signoff/prase_che_l4_compact.sources.toml"
