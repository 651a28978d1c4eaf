#------------------------------------------------------------------------------
# global_route.tcl : checks that end the global route stage's run record
#------------------------------------------------------------------------------

# As after the tree; the global route itself stops on overflow
check_run {placement power_grid clocked}
