#------------------------------------------------------------------------------
# eco.tcl : peak list ECO on a copy of the routed database
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set_thread_count $::env(NWL_THREADS)
set ::clock_tree_built 1
set eco_dir $::env(NWL_ROUTE_DIR)
open_route_stage $::env(NWL_ECO_BASE) 14_hold
set_propagated_clock [all_clocks]
source $root_dir/flow/clock_nets.tcl
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

# A spare is taken for a gate of its function within this reach of the
# gate's place; beyond it a new cell is placed there
set spare_reach    25.0
set default_master {XNOR2 XNOR2x1_ASAP7_75t_L AND2 AND2x2_ASAP7_75t_L}
set eco_hold_margin 12.0

source $::env(NWL_ECO_EDITS)

#------------------------------------------------------------------------------
# Base figures
#------------------------------------------------------------------------------
# Worst setup path from the next metric's lag into the registered match bits
proc window_slack {scene} {
    set from {}
    set to {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match {u_correlator.lag_q\[7\]*} $name]} { lappend from $cell }
        if {[string match {u_peak_list.match_q*} $name]} { lappend to $cell }
    }
    set paths [find_timing_paths -from $from -to $to -scenes $scene -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "no path from the lag of the next metric to the match bits" }
    format %.1f [get_property [lindex $paths 0] slack]
}

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes ss -group_path_count 10 > $eco_dir/base_paths_ss.rpt
stage_report 14_hold_base [dict create window_slack_ss_ps [window_slack ss]]

set base_places [dict create]
set base_masters [dict create]
foreach inst [[block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set base_places [$inst getName] [$inst getLocation]
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

proc function_of {master} {
    regsub {(x[0-9p]+f?)+_ASAP7_75t_.*$} $master {} function
    return $function
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the database" }
    return $net
}

#------------------------------------------------------------------------------
# Edit session
#------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc touch_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
}

# New nets
foreach gate $eco_gates {
    foreach connection [lindex $gate 2] {
        lassign $connection pin kind name
        if {$kind eq "new" && [[block] findNet $name] eq "NULL"} {
            touch [odb::dbNet_create [block] $name]
        }
    }
}

#------------------------------------------------------------------------------
# Places of the gates
#------------------------------------------------------------------------------
# Each gate goes to the centre of the pins it connects: existing pins where
# they stand, new gates where the last round put them, starting from the
# peak list region
set group [[block] findGroup peak_list]
set sum_x 0
set sum_y 0
foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set group_size [llength [$group getInsts]]
set start [list [expr {$sum_x / $group_size}] [expr {$sum_y / $group_size}]]

set places [dict create]
foreach gate $eco_gates {
    dict set places [lindex $gate 0] $start
}

proc pin_places {name connections} {
    set points {}
    foreach connection $connections {
        lassign $connection pin kind net_name
        set net [[block] findNet $net_name]
        if {$kind eq "db"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getLocation] }
            }
            continue
        }
        foreach {gate place} $::places {
            if {$gate ne $name && [dict exists $::gate_nets $gate $net_name]} { lappend points $place }
        }
    }
    return $points
}

set gate_nets [dict create]
foreach gate $eco_gates {
    foreach connection [lindex $gate 2] {
        dict set gate_nets [lindex $gate 0] [lindex $connection 2] 1
    }
}

# Loads of the window bits and match outputs count for the gates that drive them
set extra_points [dict create]
foreach edit $eco_reconnects {
    lassign $edit cell pin old kind new
    dict lappend extra_points $new [[[block] findInst $cell] getLocation]
}
foreach move $eco_moves {
    lassign $move old new gate
    foreach iterm [[find_net $old] getITerms] {
        dict lappend extra_points $new [[$iterm getInst] getLocation]
    }
}

for {set round 0} {$round < 12} {incr round} {
    foreach gate $eco_gates {
        set name [lindex $gate 0]
        set points [pin_places $name [lindex $gate 2]]
        foreach connection [lindex $gate 2] {
            set net_name [lindex $connection 2]
            if {[dict exists $extra_points $net_name]} { lappend points {*}[dict get $extra_points $net_name] }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

#------------------------------------------------------------------------------
# Gates on spares or new cells
#------------------------------------------------------------------------------
set free_spares {}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
        lappend free_spares $inst
    }
}

set spares_used {}
set gate_inst [dict create]
set region_box [lindex [[[block] findRegion peak_list] getBoundaries] 0]
foreach gate $eco_gates {
    lassign $gate name master connections origin
    lassign [dict get $places $name] x y
    set function [function_of $master]
    if {$function eq $master} { set master [dict get $default_master $function] }

    set best NULL
    set best_distance [dbu $spare_reach]
    foreach spare $free_spares {
        if {[function_of [[$spare getMaster] getName]] ne $function} continue
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }

    if {$best ne "NULL"} {
        set inst $best
        set free_spares [lsearch -all -inline -not -exact $free_spares $best]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set tie_net [$iterm getNet]
            if {![$iterm isInputSignal] || $tie_net eq "NULL"} continue
            touch $tie_net
            $tie_net setDoNotTouch 0
            $iterm disconnect
            $tie_net setDoNotTouch 1
        }
        lappend spares_used [list $name [$inst getName] [[$inst getMaster] getName]]
    } else {
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} { error "gate $name: no master $master" }
        set site [dbu $site_width]
        set row [dbu $row_height]
        $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
        $inst setPlacementStatus PLACED
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
            $group addInst $inst
        }
    }
    dict set gate_inst $name $inst
    foreach connection $connections {
        lassign $connection pin kind net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "gate $name: [[$inst getMaster] getName] has no pin $pin" }
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
    }
}
global_connect

#------------------------------------------------------------------------------
# Window bits and match outputs
#------------------------------------------------------------------------------
set swept_roots {}
foreach edit $eco_reconnects {
    lassign $edit cell pin old kind new
    set iterm [[[block] findInst $cell] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        error "$cell/$pin is on [[$iterm getNet] getName], not on $old"
    }
    $iterm disconnect
    $iterm connect [find_net $new]
    touch [find_net $old]
    lappend swept_roots $old
}

foreach move $eco_moves {
    lassign $move old new gate
    set old_net [find_net $old]
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq [dict get $gate_inst $gate]} continue
        $iterm disconnect
        $iterm connect [find_net $new]
    }
    touch $old_net
}

#------------------------------------------------------------------------------
# Dead logic of the old window
#------------------------------------------------------------------------------
# Gates whose outputs lost every load go, back from the moved pins, up to
# registers and protected cells
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set work $swept_roots
while {[llength $work]} {
    set net [[block] findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [regexp {^(DFF|SDF|ICG|TIE|fake)} $master] || [[$driver getMaster] isBlock]} continue
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set outputs_loaded 1 }
    }
    if {$outputs_loaded} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || [$iterm isOutputSignal]} continue
        if {[$input_net isSpecial]} continue
        touch $input_net
        lappend work [$input_net getName]
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

#------------------------------------------------------------------------------
# Repair of the new paths
#------------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics and the edited ones are
# estimated, so only the ECO's own paths miss. The copied gates and the spares
# are sized and buffered like any other, and the wide window nets get buffers.
# The routed base leaves at least 13 ps of hold at FF on every endpoint. Hold
# is repaired to 12 ps on ends under it only, so only paths that the ECO made
# short get cells, and they keep the block's 10 ps at sign-off.
# The copied bounds and the spares come at drive 1; the window bits each load
# 15 to 60 pins. Drivers of the ECO's wide nets take their strongest twin up
# to drive 4 before repair, which leaves ends that miss far alone.
proc stronger_twin {master} {
    if {![regexp {^(.+)x(\d+)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive suffix]} { return $master }
    set best $master
    set best_drive $drive
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^[string map {. \\.} $stem]x(\\d+)[string map {. \\.} $suffix]\$" $name -> twin_drive]} continue
            if {$twin_drive > $best_drive && $twin_drive <= 4} {
                set best $name
                set best_drive $twin_drive
            }
        }
    }
    return $best
}
set strengthened 0
dict for {name inst} $gate_inst {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] < 6} continue
        set twin [stronger_twin [[$inst getMaster] getName]]
        if {$twin ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr strengthened
        }
    }
}
puts "ECO drivers strengthened: $strengthened"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

set added {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name]} {
        lappend added $inst
        touch_pins $inst
    } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        touch_pins $inst
    }
}

#------------------------------------------------------------------------------
# Legalization of the new and resized cells alone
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
check_placement -verbose

set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    if {[dict get $base_places $name] ne [$inst getLocation]} { lappend moved $name }
}

#------------------------------------------------------------------------------
# Incremental route
#------------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route \
    -output_drc $eco_dir/eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

proc route_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set violations [route_markers $eco_dir/eco_drc.rpt]

filler_placement $filler_masters
global_connect
check_placement -verbose

save_route_stage 14_eco
write_verilog $eco_dir/14_eco.v

#------------------------------------------------------------------------------
# Records and routed timing
#------------------------------------------------------------------------------
set record [open $eco_dir/eco_cells.rpt w]
puts $record "# gate                    cell                          master"
foreach entry $spares_used {
    puts $record [format "%-25s %-29s %s" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
}
foreach inst $added {
    puts $record [format "%-25s %-29s %s" [$inst getName] new [[$inst getMaster] getName]]
}
foreach entry $removed {
    puts $record [format "%-25s %-29s %s" [lindex $entry 0] removed [lindex $entry 1]]
}
foreach inst $resized {
    puts $record [format "%-25s %-29s %s" [$inst getName] "resized from [dict get $base_masters [$inst getName]]" [[$inst getMaster] getName]]
}
foreach name $moved {
    puts $record [format "%-25s %-29s %s" $name moved {}]
}
close $record

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes ss -group_path_count 10 > $eco_dir/eco_paths_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 > $eco_dir/eco_hold_ff.rpt
report_checks -path_delay max -scenes ss -through [get_pins eco_*/Y] -group_path_count 5 > $eco_dir/eco_window_paths_ss.rpt
stage_report 14_eco [dict create window_slack_ss_ps [window_slack ss] cells_added [llength $added] spares_used [llength $spares_used] \
    cells_removed [llength $removed] cells_resized [llength $resized] cells_moved [llength $moved] nets_rerouted $rerouted \
    router_violations $violations]

set changed [expr {[llength $added] + [llength $moved]}]
if {$changed > 400} {
    error "ECO adds or moves $changed cells, over the limit of 400"
}

set hook $root_dir/tools/hooks/eco.tcl
if {[file exists $hook]} {
    source $hook
}
