#------------------------------------------------------------------------------
# detail_route.tcl : detailed route, fill, final database and routed timing
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_route_stage $route_dir 12_global_route
set_propagated_clock [all_clocks]
source $root_dir/flow/clock_nets.tcl
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
detailed_route \
    -output_drc $route_dir/route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

# Markers that the router leaves stand in its report, one entry each
proc route_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set violations [route_markers $route_dir/route_drc.rpt]

#------------------------------------------------------------------------------
# Fill and supplies
#------------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them
filler_placement $filler_masters
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches
save_route_stage 13_route
write_verilog $route_dir/13_route.v

#------------------------------------------------------------------------------
# Routed timing
#------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes ss -group_path_count 10 > $route_dir/route_paths_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 > $route_dir/route_hold_ff.rpt
stage_report 13_route [dict create router_violations $violations]
