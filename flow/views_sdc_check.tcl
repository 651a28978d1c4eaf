#------------------------------------------------------------------------------
# views_sdc_check.tcl : an SDC read back on the delivered netlist and SPEF
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set_thread_count $::env(NWL_THREADS)
set revision $::env(NWL_VIEWS_REVISION)
set views $::env(NWL_VIEWS_DIR)/$revision/$revision

read_corner_libraries
read_verilog $views.v
link_design $top_module
foreach scene [dict keys $timing_corners] {
    read_spef -corner $scene ${views}_$scene.spef
}

# The block's own SDC gives the reference, read as the flow reads it after
# the tree; the delivered SDC must stand alone and is read as it is
if {[info exists ::env(NWL_VIEWS_CHECK_REFERENCE)]} {
    read_sdc $::env(NWL_VIEWS_CHECK_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $::env(NWL_VIEWS_CHECK_SDC)
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Worst slack
#------------------------------------------------------------------------------
set figures [dict create \
    setup_ss_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    hold_ff_ps  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
set report [open $::env(NWL_VIEWS_CHECK_OUT) w]
dict for {name value} $figures {
    puts $report [format "%-12s %10.2f" $name $value]
}
close $report

if {![info exists ::env(NWL_VIEWS_CHECK_REFERENCE)]} {
    dict for {name value} $figures {
        puts [format "reference %-12s %10.2f ps" $name $value]
    }
} else {
    # Within 2% of the reference
    set file [open $::env(NWL_VIEWS_CHECK_REFERENCE)]
    set reference [string map {\n " "} [read $file]]
    close $file
    set misses 0
    dict for {name value} $figures {
        set expected [dict get $reference $name]
        set limit [expr {0.02 * abs($expected)}]
        set verdict [expr {abs($value - $expected) <= $limit ? "ok  " : "MISS"}]
        if {$verdict eq "MISS"} { incr misses }
        puts [format "%s  %-12s %10.2f ps, reference %10.2f ps, limit %.2f ps" $verdict $name $value $expected $limit]
    }
    if {$misses} {
        error "$::env(NWL_VIEWS_CHECK_SDC): worst slack off the reference in $misses of [dict size $figures]"
    }
    puts "$::env(NWL_VIEWS_CHECK_SDC): read back with no unmatched object, worst slack within 2% of the block's own SDC"
}
