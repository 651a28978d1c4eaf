#------------------------------------------------------------------------------
# detail_route.tcl : detailed route, fill, final database and routed timing
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_route_stage $route_dir 12_global_route
set_propagated_clock [all_clocks]
source $root_dir/flow/clock_nets.tcl
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
read_guides $route_dir/12_global_route.guide

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
detailed_route \
    -output_drc $route_dir/route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
set violations [detailed_route -check_only]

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
