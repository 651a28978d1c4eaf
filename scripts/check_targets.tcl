#------------------------------------------------------------------------------
# check_targets.tcl : clock insertion delay and skew of the routed design
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set_thread_count $::env(NWL_THREADS)
set report_dir $::env(NWL_ROUTE_DIR)

read_corner_libraries
read_def $::env(NWL_CHECK_DEF)
read_constraints
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Edits of a bad case
#------------------------------------------------------------------------------
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

if {[info exists ::env(NWL_CHECK_EDITS)] && $::env(NWL_CHECK_EDITS) ne ""} {
    set edits [open $::env(NWL_CHECK_EDITS)]
    foreach line [split [read $edits] \n] {
        if {[lindex $line 0] ne "flatten_clock"} continue
        # every sink of the clock hangs on the port net itself
        set port_net [[[block] findBTerm [lindex $line 1]] getNet]
        foreach iterm [clock_sinks $port_net] {
            $iterm disconnect
            $iterm connect $port_net
        }
        puts "edit: [lindex $line 1] sinks moved onto the port net"
    }
    close $edits
}

#------------------------------------------------------------------------------
# Tree structure
#------------------------------------------------------------------------------
# Buffer stages from the port to each register clock pin
set tree [open $report_dir/clock_tree.rpt w]
foreach clock {clk ring_clk} {
    set port_net [[[block] findBTerm $clock] getNet]
    set buffers 0
    set gates 0
    set depths {}
    set pending [list [list $port_net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                incr gates
                lappend pending [list [[$inst findITerm GCLK] getNet] $depth]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                incr buffers
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
                lappend depths $depth
            }
        }
    }
    set direct [llength [lsearch -all -exact $depths 0]]
    puts $tree [format "tree %-8s sinks %6d buffers %5d gates %4d depth_min %2d depth_max %2d direct %6d" \
        $clock [llength $depths] $buffers $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $direct]
}

#------------------------------------------------------------------------------
# Insertion delay and skew at the registers
#------------------------------------------------------------------------------
# The extracted parasitics reach the timer only through a SPEF read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/clock_tree.spef
read_spef $report_dir/clock_tree.spef

# The report's body runs in a scope of its own, so it takes its words as a list
foreach scene [dict keys $timing_corners] {
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    puts $tree "latency $scene"
    puts $tree $text
    with_output_to_variable text [list report_clock_skew -setup -scenes $scene -digits 1]
    puts $tree "skew $scene"
    puts $tree $text
}
close $tree
puts "clock tree report: $report_dir/clock_tree.rpt"
