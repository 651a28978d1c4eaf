#------------------------------------------------------------------------------
# detail_route.tcl : checks that end the routed stage's run record
#------------------------------------------------------------------------------

check_run {placement power_grid clocked routed route_violations}
