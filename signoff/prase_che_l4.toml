# Prase-CHE four-lane grade, sign-off configuration

include = ["signoff/prase_che_l4.limits.toml", "signoff/prase_che.common.toml", "signoff/prase_che_l4.sources.toml"]

design = "designs/prase_che_l4.json"

[files]
synth = "build/prase_che_l4/synth/prase_che_l4.v"
def = "build/prase_che_l4/final/prase_che_l4.def"
gds = "build/prase_che_l4/final/prase_che_l4.gds"

# the rate test: full windows across the Doppler rate's range, compared
# with the model's outputs
[[extra_bench]]
top = "prase_che_l4_rate_tb"
files = ["tests/rate/prase_che_l4_rate_tb.sv"]
plusargs = ["+cases=tests/cases/rate/"]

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
built = "build/prase_che_l4/power/prase_che_l4.sources.toml"
committed = "signoff/prase_che_l4.sources.toml"
