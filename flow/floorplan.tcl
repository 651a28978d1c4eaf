#------------------------------------------------------------------------------
# floorplan.tcl : outline, rows and tracks from the synthesized netlist
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl

read_libraries
read_verilog $synth_dir/nwl.v
link_design $top_module
read_constraints

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# The core holds the synthesized cells with their scan flops, and the
# macros, at the starting utilization, with a 3:2 aspect and the long edge
# north. Each flop counts with the area of the scan twin that replaces it
# after the floorplan (scan_swap.tcl).
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_width / $aspect_height)}]
set core_height [expr {$core_area / $core_width}]

# Width on the site and M5 grid, height on the row and M4 grid
set core_width [snap_up $core_width $macro_grid_x]
set core_height [snap_up $core_height $macro_grid_y]

# From RTL freeze on, the outline is the frozen one, and the netlist's own
# outline is only reported beside it
if {[info exists frozen_core_width]} {
    puts [format "floorplan: netlist outline %.3f x %.3f um, frozen outline %.3f x %.3f um" \
        $core_width $core_height $frozen_core_width $frozen_core_height]
    set core_width $frozen_core_width
    set core_height $frozen_core_height
}

# Both bank groups and a central column must fit
set bank_lef [lsearch -inline $macro_lefs *$bank_master.lef]
set bank_width 20.330
set bank_height 166.600
set group_width [expr {5 * $bank_width + 2 * $bank_channel}]
set column_min 40.0
if {$core_width < 2 * $group_width + $column_min} {
    error "core width $core_width um leaves no central column beside the bank groups"
}
if {$core_height < $bank_height + 50.0} {
    error "core height $core_height um leaves no north band above the banks"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
set summary [open $place_dir/floorplan.rpt w]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "utilization      %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "core_width_um    %.3f" $core_width]
puts $summary [format "core_height_um   %.3f" $core_height]
close $summary

#------------------------------------------------------------------------------
# Tracks
#------------------------------------------------------------------------------
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

save_stage 1_floorplan
