#------------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement and the placed timing
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 9_spares

#------------------------------------------------------------------------------
# Repair and legalization
#------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port meets the
# logic directly. Repair buffers scan_en into a tree and the long chain wires.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_setup -verbose

set unplaced {}
foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] instances are not placed, such as [lrange $unplaced 0 4]"
}

#------------------------------------------------------------------------------
# Timing at SS
#------------------------------------------------------------------------------
estimate_parasitics -placement

# Peak list loop: from its registers back to its registers
set peak_registers {}
foreach cell [all_registers -cells] {
    if {[string match u_peak_list.* [get_full_name $cell]]} { lappend peak_registers $cell }
}
set loop_paths [find_timing_paths -from $peak_registers -to $peak_registers -path_delay max -group_path_count 1]
set loop_slack [expr {[llength $loop_paths] ? [[lindex $loop_paths 0] slack] : "none"}]

set cell_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set report [open $place_dir/timing.rpt w]
puts $report [format "wns_ps            %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps            %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "loop_slack_ps     %10.1f" [sta::time_sta_ui $loop_slack]]
puts $report [format "placed_cells      %10d" $cell_count]
puts $report [format "cell_area_um2     %10.1f" $cell_area]
puts $report [format "core_area_um2     %10.1f" $core_area]
close $report

report_checks -path_delay max -group_path_count 10 > $place_dir/paths.rpt
report_checks -from $peak_registers -to $peak_registers -path_delay max -group_path_count 5 > $place_dir/loop.rpt
report_worst_slack -max
report_tns
puts "peak list loop slack: [sta::time_sta_ui $loop_slack]"

save_stage 10_place

# Placed netlist, for the equivalence check of CI
write_verilog $place_dir/10_place.v
