#------------------------------------------------------------------------------
# check_port_buffers.tcl : the routed block's ports against bare_ports
#------------------------------------------------------------------------------
# The routed stage's hook makes the same check. Run alone on the routed
# database, with NWL_CHECK_BAD=1 it first takes away the buffer of the input
# s_axis_host_tvalid, and any buffer or inverter that follows it alone,
# joining their loads to the port, and must then fail.

source $::env(NWL_ROOT)/flow/common.tcl
set stage 14_hold
if {[info exists ::env(NWL_CHECK_STAGE)]} { set stage $::env(NWL_CHECK_STAGE) }
open_route_stage $::env(NWL_CHECK_ROUTE) $stage

if {[info exists ::env(NWL_CHECK_BAD)] && $::env(NWL_CHECK_BAD)} {
    set port_net [[[block] findBTerm s_axis_host_tvalid] getNet]
    set buffers [lmap iterm [$port_net getITerms] { $iterm getInst }]
    if {[llength $buffers] != 1} { error "bad case: s_axis_host_tvalid has [llength $buffers] cells, not one buffer" }
    # The buffer may drive a single inverter, which would then serve the port
    # as its own; every buffer or inverter of such a chain is taken away, so
    # that the port meets logic
    set taken {}
    while {[llength [$port_net getITerms]] == 1} {
        set cell [[lindex [$port_net getITerms] 0] getInst]
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set out_net [[$cell findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $cell} continue
            $iterm disconnect
            $iterm connect $port_net
        }
        lappend taken "[$cell getName] ($master)"
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out_net
    }
    puts "bad case: [llength $taken] cells of s_axis_host_tvalid taken away: [join $taken {, }]"
}

set bare [lmap bterm [bare_ports] { $bterm getName }]
set report [open $route_dir/port_buffers.rpt w]
foreach name $bare { puts $report "MISS  $name meets logic with no buffer of its own" }
puts $report "[llength $bare] bare ports"
close $report
if {[llength $bare]} { error "port buffers: [llength $bare] ports meet logic with no buffer of their own: [join $bare {, }]" }
puts "port buffers: every switching port meets a buffer or inverter of its own"
