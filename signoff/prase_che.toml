# Prase-CHE base stepping, sign-off configuration

include = ["signoff/prase_che.limits.toml", "signoff/prase_che.common.toml", "signoff/prase_che.sources.toml"]

design = "design.json"

[files]
synth = "build/prase_che/synth/prase_che.v"
def = "build/prase_che/final/prase_che.def"
gds = "build/prase_che/final/prase_che.gds"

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
sdc = ["constraints/prase_che.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prase_che.sdc"]


# the feed points are generated from the routed layout's supply stripes
[[rebuilt]]
built = "build/prase_che/power/prase_che.sources.toml"
committed = "signoff/prase_che.sources.toml"
