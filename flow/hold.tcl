#------------------------------------------------------------------------------
# hold.tcl : hold repair on the routed wires
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_route_stage $route_dir 13_route
set_propagated_clock [all_clocks]
source $root_dir/flow/clock_nets.tcl
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

#------------------------------------------------------------------------------
# Routed parasitics
#------------------------------------------------------------------------------
# The platform's wire and via values and one extraction, as at sign-off. The
# ASAP7 rules hold one model, so each corner reads its own copy of the same
# SPEF; read once, the fast corner would be left on estimated wires.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $route_dir/13_route_ss.spef
file copy -force $route_dir/13_route_ss.spef $route_dir/13_route_ff.spef
foreach scene {ss ff} {
    read_spef -corner $scene $route_dir/13_route_$scene.spef
}

# Hold endpoints at FF under a slack, in ps
proc hold_ends {limit} {
    find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit
}

report_checks -path_delay min -scenes ff -group_path_count 10 > $route_dir/hold_before_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 > $route_dir/hold_before_paths_ss.rpt
set ends_before [llength [hold_ends $routed_hold_target]]
stage_report 13_route_extracted [dict create hold_ends_under_target $ends_before]

set base_places [dict create]
set base_masters [dict create]
foreach inst [[block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set base_places [$inst getName] [$inst getLocation]
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

#------------------------------------------------------------------------------
# Hold repair
#------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Delay cells go on the launching side of a memory's pin column: buffers at
# the pins would crowd its M4 pin access, and each bank pin needs its 50 ps
set column_blockages {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set low [$box xMax]
        set high [expr {[$box xMax] + [dbu $hold_column_keepout]}]
    } else {
        set low [expr {[$box xMin] - [dbu $hold_column_keepout]}]
        set high [$box xMin]
    }
    lappend column_blockages [odb::dbBlockage_create [block] $low [$box yMin] $high [$box yMax]]
}

# For the repair alone, the memories' pins get the larger margin
set memory_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} { lappend memory_clock_pins [get_pins [$inst getName]/$pin] }
    }
}
set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins

# Input ports against the mean arrival at FF
# With both corners loaded, the SDC times the ports from the register nearest
# the mean at both, which can lie later at FF than the FF mean that sign-off's
# fast session takes. For the repair alone, every input on clk gets a second
# minimum delay from the register nearest the FF mean, and the earlier one binds.
proc nearest_mean_pin {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        error "no clock arrival of $clock at $corner"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

set ff_reference [nearest_mean_pin clk ff]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match ring_* $name] && $name ne "scan_in\[16\]"} { lappend clk_inputs $port }
}
set_input_delay -clock clk -reference_pin $ff_reference -min 0 -add_delay $clk_inputs
puts "port hold: [llength $clk_inputs] inputs on clk also timed from [get_full_name $ff_reference] at FF"

# Slew, load and fanout on the routed wires. The repairs of the earlier stages
# judged estimated wires, and the global route stage's hold repair comes after
# its design repair: one of its delay buffers, a BUFx2, came to drive eleven
# 5 fF mask pins of a memory (0.42 ns at SS, against the library's 0.32 ns).
# Repaired here, ahead of the hold repair, so that it times the drivers kept.
repair_design -slew_margin $routed_slew_margin

# Only ends under the margin get cells; by default the repair also pads
# ends that meet it, some 3,000 buffers on this block
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_guard -skip_cell_moves \
    -hold_missed_only
buffer_bare_ports
unset_clock_uncertainty -hold $memory_clock_pins
# The stage's own delay cells are held to the same limits; the run record's
# limits check fails the stage on any that remains
repair_design -slew_margin $routed_slew_margin

set added {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name]} {
        lappend added $inst
    } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}

#------------------------------------------------------------------------------
# Placement of the new cells alone
#------------------------------------------------------------------------------
set held {}
foreach inst [[block] getInsts] {
    if {$inst in $added || $inst in $resized} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $column_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name] || $inst in $resized} continue
    if {[dict get $base_places $name] ne [$inst getLocation]} { lappend moved $name }
}
if {[llength $moved]} {
    error "hold repair moved [llength $moved] cells of the routed base: [lrange $moved 0 9]"
}

#------------------------------------------------------------------------------
# Incremental route
#------------------------------------------------------------------------------
# Nets on a new or resized cell lose their wires and are routed again
set touched [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $route_dir/hold_congestion.rpt
detailed_route \
    -output_drc $route_dir/hold_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

proc route_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set violations [route_markers $route_dir/hold_drc.rpt]

filler_placement $filler_masters
global_connect
check_placement -verbose

save_route_stage 14_hold
write_verilog $route_dir/14_hold.v

#------------------------------------------------------------------------------
# Records and routed timing
#------------------------------------------------------------------------------
set record [open $route_dir/hold_cells.rpt w]
puts $record [format "%-40s %-28s %s" cell master change]
foreach inst $added {
    puts $record [format "%-40s %-28s %s" [$inst getName] [[$inst getMaster] getName] added]
}
foreach inst $resized {
    puts $record [format "%-40s %-28s %s" [$inst getName] [[$inst getMaster] getName] "resized from [dict get $base_masters [$inst getName]]"]
}
close $record

extract_parasitics -ext_model_file $extraction_rules
write_spef $route_dir/14_hold_ss.spef
file copy -force $route_dir/14_hold_ss.spef $route_dir/14_hold_ff.spef
foreach scene {ss ff} {
    read_spef -corner $scene $route_dir/14_hold_$scene.spef
}
report_checks -path_delay min -scenes ff -group_path_count 10 > $route_dir/hold_after_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 > $route_dir/hold_after_paths_ss.rpt
stage_report 14_hold [dict create hold_ends_under_target [llength [hold_ends $routed_hold_target]] \
    cells_added [llength $added] cells_resized [llength $resized] nets_rerouted [dict size $touched] \
    router_violations $violations]
