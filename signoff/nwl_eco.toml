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
    "rebuffer1588", "_140177_", "rebuffer4772", "_140178_", "rebuffer1590", "rebuffer1606",
    "rebuffer1631", "_140181_", "rebuffer1591", "_140183_", "_140186_", "_140176_",
    "_140185_", "rebuffer1667", "rebuffer1630", "rebuffer1713", "_163760_", "rebuffer1752",
    "_156286_", "rebuffer1770", "_163763_", "rebuffer1718", "rebuffer1771", "_163761_",
    "rebuffer1589", "rebuffer1625", "rebuffer7160", "_156287_", "_140161_", "_156289_",
    "_140180_", "_140158_", "_140179_", "_156288_", "_140174_", "_140175_", "_140165_",
    "_140173_", "_140184_", "_163762_", "_156285_", "_140182_", "_140152_", "_114709_",
    "_140151_", "_140167_", "_140160_", "_140172_", "_140171_", "_156283_", "_140169_",
    "_140170_", "_140159_", "_156282_", "_140168_", "_156280_", "_140166_", "_156279_",
    "_156277_", "_156276_", "_114710_", "_142372_", "u_peak_list.u_match_11/_087_",
    "u_peak_list.u_match_4/_087_", "spare_5", "spare_82", "spare_98", "spare_100",
    "spare_106"]
reason = "the ECO replaces the peak list's window logic; every other cell keeps its place"

# Cells added plus cells moved, at most 400
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
