#------------------------------------------------------------------------------
# worst_paths.tcl : every endpoint's worst path at one corner
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/scripts/timing_session.tcl

#------------------------------------------------------------------------------
# Endpoints, worst path each
#------------------------------------------------------------------------------
# One line per endpoint, times in ps: slack, launch and capture clock arrival
# (late and early for setup, early and late for hold), check margin, data
# arrival, check, start, end. A port's launch clock arrival is left as "-".
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Rising clock arrival at a register's clock pin, early and late
proc clock_arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![info exists arrivals($name)]} {
        with_output_to_variable text [list report_arrival -digits 2 $pin]
        if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at $name"
        }
        set arrivals($name) [list $early $late]
    }
    return $arrivals($name)
}

# The pin after the start in the path's own list is the launch clock pin
proc launch_pin {path} {
    set pins [[$path path] pins]
    set at [lsearch -exact $pins [get_property $path startpoint]]
    if {$at < 0 || $at + 1 >= [llength $pins]} {
        return -
    }
    lindex $pins [expr {$at + 1}]
}

# The clock arrivals are read once the path list is done with, because a
# report in between can leave the list's entries stale
foreach {side word} {max setup min hold} {
    set rows {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        lappend rows [list [ps [$path slack]] [launch_pin $path] [ps [$path target_clk_delay]] [ps [$path margin]] \
            [ps [$path data_arrival_time]] [string map {" " _} [$path check_role]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    set out [open $out_dir/endpoints_${corner}_$word.txt w]
    puts $out "# corner $corner mode $mode side $side netlist $netlist spef $spef"
    foreach row $rows {
        set pin [lindex $row 1]
        if {$pin ne "-"} {
            lset row 1 [lindex [clock_arrival $pin] [expr {$side eq "max" ? 1 : 0}]]
        }
        puts $out [join $row \t]
    }
    puts $out "# end [llength $rows] endpoints"
    close $out
    puts "worst paths: [llength $rows] $word endpoints at $corner"
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 2 > $out_dir/paths_${corner}_$word.rpt
}

#------------------------------------------------------------------------------
# Peak list loop
#------------------------------------------------------------------------------
# From list register to list register, as the flow's loop figure counts it
set list_registers {}
foreach cell [all_registers -cells] {
    if {[string match u_peak_list.* [get_full_name $cell]]} { lappend list_registers $cell }
}
foreach {side word} {max setup min hold} {
    report_checks -path_delay $side -from $list_registers -to $list_registers -group_path_count 3 \
        -format full_clock_expanded -digits 4 > $out_dir/loop_${corner}_$word.rpt
}
