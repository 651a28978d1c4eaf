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
# The ECO stage removes the old window's gates, and legalization moves two
# match gates beside its new cells (build/eco/eco_cells.rpt lists both)
[frozen]
start  = "build/route/14_hold.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "rebuffer4471", "_112127_", "_112124_", "rebuffer1394", "_112128_", "_112145_",
    "rebuffer3950", "_112148_", "rebuffer1445", "_112146_", "rebuffer1444", "rebuffer1443",
    "rebuffer1446", "rebuffer6144", "rebuffer6145", "rebuffer6136", "rebuffer1507",
    "rebuffer6146", "rebuffer1506", "_112121_", "rebuffer1541", "_112120_", "rebuffer1570",
    "_112119_", "rebuffer1487", "rebuffer1571", "rebuffer158", "_112129_", "_112123_",
    "_112151_", "_112152_", "_112153_", "_112603_", "_112117_", "_112122_", "_112150_",
    "_112134_", "_112154_", "_112149_", "_112126_", "_112103_", "_112147_", "_112602_",
    "_112118_", "_112105_", "_112104_", "_112133_", "_112140_", "_112142_", "_112115_",
    "_112138_", "_112144_", "_112137_", "_112136_", "_112135_", "_112143_", "_112141_",
    "_112114_", "_112139_", "_112112_", "_112125_", "_112111_", "_112109_", "_112108_",
    "_112107_",
    "u_peak_list.u_match_7/_087_", "u_peak_list.u_match_9/_088_"]
reason = "the ECO replaces the peak list's window logic; every other cell keeps its place"

# Cells added plus cells moved, at most 400
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
