#------------------------------------------------------------------------------
# hold.tcl : checks that end the hold stage's run record
#------------------------------------------------------------------------------

set bare [lmap bterm [bare_ports] { $bterm getName }]
if {[llength $bare]} {
    check_run -note [list port_buffers fail "[llength $bare] ports meet logic with no buffer of their own: [join $bare {, }]"]
    error "port buffers: [llength $bare] ports meet logic with no buffer of their own: [join $bare {, }]"
}
check_run -note [list port_buffers pass "every switching port meets a buffer or inverter of its own"]
check_run {placement power_grid clocked routed route_violations limits}
