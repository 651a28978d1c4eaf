#------------------------------------------------------------------------------
# eco.tcl : checks that end the ECO stage's run record
#------------------------------------------------------------------------------

check_run {placement power_grid clocked routed route_violations limits}
