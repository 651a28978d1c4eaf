# Caura-NWL: sign-off configuration of the block nwl

include = ["signoff/nwl.limits.toml", "signoff/nwl.common.toml"]
design  = "designs/nwl.json"

# The base speed grade, 1.0 GHz
[vars]
grade = "1000"

# Layout hand-over
[files]
synth = "build/synth/nwl.v"
def   = "build/route/14_hold.def"
gds   = "build/route/nwl.gds"
