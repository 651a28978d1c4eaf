# Caura-NWL: sign-off configuration of the ECO revision nwl_eco

include = ["signoff/nwl.limits.toml", "signoff/nwl.common.toml"]
name    = "nwl_eco"
design  = "build/eco/nwl_eco.json"

# Layout hand-over: the ECO stage's copy of the routed base, and the
# synthesis of the patched RTL
[files]
synth = "build/eco/synth/nwl.v"
def   = "build/eco/14_eco.def"
gds   = "build/eco/nwl_eco.gds"

# What the specification freezes, against the routed base
[frozen]
start  = "build/route/13_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the ECO changes the peak list's window logic only"

# Cells added plus cells moved, at most 400
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
