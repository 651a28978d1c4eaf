# Caura-NWL: sign-off configuration of the ECO revision nwl_eco

include = ["signoff/nwl.limits.toml", "signoff/nwl.common.toml"]
name    = "nwl_eco"
design  = "build/eco/nwl_eco.json"

# The base speed grade, 1.0 GHz
[vars]
grade = "1000"

# Layout hand-over: the ECO stage's copy of the routed base, and the
# synthesis of the patched RTL
[files]
synth = "build/eco/synth/nwl.v"
def   = "build/eco/14_eco.def"
gds   = "build/eco/nwl_eco.gds"

# What the specification freezes, against the routed base
# The ECO stage removes the old window's gates, and legalization moves seven
# cells beside its new ones; the list is copied from the removed and moved
# rows of build/eco/eco_cells.rpt
[frozen]
start  = "build/route/14_hold.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "rebuffer503", "_137009_", "remap7321", "_153148_", "remap7438", "_153150_",
    "remap7453", "_150072_", "rebuffer4897", "_153143_", "_153142_", "remap8023",
    "_153144_", "remap7351", "_153146_", "remap7415", "_110715_", "rebuffer2141",
    "rebuffer2215", "rebuffer2145", "_110714_", "rebuffer2192", "_110713_", "rebuffer2214",
    "_153917_", "_160900_", "remap7320", "remap7437", "remap7452", "_153130_", "_153030_",
    "remap7400", "remap8022", "remap7350", "_153134_", "_153129_", "remap7414", "_110700_",
    "_137008_", "_137006_", "_137151_", "_110698_", "_153138_", "_153140_", "_153029_",
    "_135627_", "_153136_", "_110712_", "_110706_", "_153139_", "_110710_", "_153137_",
    "_110709_", "_153135_", "_110707_", "_153133_", "_110705_", "_153132_", "_110704_",
    "_153131_", "_137010_", "_110111_", "_110113_", "_110119_", "spare_2", "spare_18",
    "spare_76", "spare_139"]
reason = "the ECO replaces the peak list's window logic; every other cell keeps its place"

# Cells added plus cells moved, at most 400
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
