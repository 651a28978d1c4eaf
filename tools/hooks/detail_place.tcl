#------------------------------------------------------------------------------
# detail_place.tcl : checks that end the placed stage's run record
#------------------------------------------------------------------------------

# Setup and clock limits wait for the clock tree, so the stage is judged on
# legal placement, the supply grid, clocking and constrained endpoints
check_run {placement power_grid clocked timed}
