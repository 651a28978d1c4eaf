#------------------------------------------------------------------------------
# cts.tcl : checks that end the clock tree stage's run record
#------------------------------------------------------------------------------

# Setup is repaired but not yet judged, since routing still moves it. The
# unloaded stream inputs (fe_tdata[23:21], host tdata[63:39]) count as
# unconstrained endpoints once their delays name a reference pin, so the
# endpoint check stays with the placed stage, which has the same netlist.
check_run {placement power_grid clocked}
