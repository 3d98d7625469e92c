# Prase-CHE six-lane grade, sign-off configuration

include = ["signoff/prase_che_l6.limits.toml", "signoff/prase_che.common.toml",
  "signoff/prase_che_l6.sources.toml"]

# the second stepping's patched RTL on six lanes, with its bench and model,
# which make writes from eco/
design = "designs/prase_che_l6.json"

# the routed grade after its slew ECO
[files]
synth = "build/prase_che_l6/synth/prase_che_l6.v"
def = "build/prase_che_l6_eco/final/prase_che_l6.def"
gds = "build/prase_che_l6_eco/final/prase_che_l6.gds"

# the reset checks at the AHB port: reports after a fabric reset, and DESC
# writes around the core's reset
[[extra_bench]]
top = "prase_che_l6_reset_tb"
files = ["tests/resets/prase_che_l6_reset_tb.sv"]
plusargs = ["+hclk_phase_ns=3.1"]

[[mode]]
name = "func"
sdc = ["constraints/prase_che.sdc", "constraints/prase_che_l4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prase_che.sdc", "constraints/prase_che_l4.sdc"]

# the feed points are generated from the routed layout's supply stripes
[[rebuilt]]
built = "build/prase_che_l6/power/prase_che_l6.sources.toml"
committed = "signoff/prase_che_l6.sources.toml"
