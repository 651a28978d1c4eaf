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
# The ECO stage removes the old window's gates, and legalization moves six
# cells beside its new ones; the list is copied from the removed and moved
# rows of build/eco/eco_cells.rpt
[frozen]
start  = "build/route/14_hold.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "rebuffer228", "_106995_", "_107001_", "rebuffer8465", "remap6601", "rebuffer1689",
    "rebuffer1735", "rebuffer1690", "rebuffer1744", "_107010_", "_107002_", "_106999_",
    "_106893_", "rebuffer1590", "rebuffer1687", "_106993_", "rebuffer1745", "_106891_",
    "rebuffer1781", "rebuffer1592", "rebuffer1591", "rebuffer1627", "_130758_",
    "rebuffer1688", "rebuffer1782", "_107004_", "_107003_", "_106998_", "_107006_",
    "_107007_", "_107008_", "rebuffer4476", "_106997_", "_106878_", "_106994_",
    "u_peak_list.u_match_14/_054_", "_130757_", "_106996_", "_106866_", "remap6600",
    "_107009_", "_106872_", "_106871_", "_106892_", "_130756_", "_106991_", "_107000_",
    "_106864_", "_106877_", "_106868_", "_106876_", "_106870_", "_106869_", "_106890_",
    "_106867_", "_106888_", "_106865_", "_106887_", "_106863_", "_106885_", "rebuffer8455",
    "_106884_", "_106879_", "u_peak_list.u_match_10/_089_", "u_peak_list.u_match_4/_087_",
    "spare_18", "spare_33", "spare_89", "spare_114"]
reason = "the ECO replaces the peak list's window logic; every other cell keeps its place"

# Cells added plus cells moved, at most 400
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
