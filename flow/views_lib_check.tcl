#------------------------------------------------------------------------------
# views_lib_check.tcl : port slacks of the block's Liberty in a wrapper
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set work $::env(NWL_VIEWS_CHECK_WORK)

# The corner's cells give the driving cells; the block stands as its abstract
# and its timing model
read_lef $tech_lef
read_lef $::env(NWL_VIEWS_CHECK_LEF)
foreach lib [corner_libs $::env(NWL_VIEWS_CORNER)] {
    if {$lib ni $macro_libs} { read_liberty $lib }
}
read_liberty $::env(NWL_VIEWS_CHECK_LIB)
read_verilog $work/wrapper.v
link_design ${top_module}_wrapper
read_sdc $work/wrapper.sdc

#------------------------------------------------------------------------------
# Worst slack of each port
#------------------------------------------------------------------------------
proc port_slack {side from_or_to port} {
    set paths [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.2f [get_property [lindex $paths 0] slack]
}

set report [open $work/slacks.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set option -from
    } else {
        set option -to
    }
    puts $report "$name setup [port_slack max $option $port]"
    puts $report "$name hold [port_slack min $option $port]"
}
close $report
