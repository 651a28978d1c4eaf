# Caura-NWL: sign-off configuration of the 1.1 GHz speed grade nwl_1100

include = ["signoff/nwl_1100.limits.toml", "signoff/nwl.common.toml"]
name    = "nwl_1100"
design  = "build/grade_1100/nwl_1100.json"

# The grade's SDC period comes from flow/grade_1100.tcl; a study of another
# layout at this period sets build (-D build=build times the base)
[vars]
grade = "1100"
build = "build/grade_1100"

# Layout hand-over
[files]
synth = "$build/synth/nwl.v"
def   = "$build/route/14_hold.def"
gds   = "$build/route/nwl.gds"

# A drop-in for nwl at the chip: the same outline, ports, pins and pin order
[frozen]
start  = "build/route/14_hold.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces nwl in the same place of the chip"
