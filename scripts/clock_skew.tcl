#------------------------------------------------------------------------------
# clock_skew.tcl : clock arrivals at every sink at one corner
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/scripts/timing_session.tcl

#------------------------------------------------------------------------------
# The timer's own latency and skew reports
#------------------------------------------------------------------------------
report_clock_latency -digits 1 > $out_dir/latency_$corner.rpt
report_clock_skew -setup -digits 1 > $out_dir/skew_$corner.rpt
report_clock_skew -hold -digits 1 >> $out_dir/skew_$corner.rpt

#------------------------------------------------------------------------------
# Sinks
#------------------------------------------------------------------------------
# Every register and macro clock pin and every clock gate's clock pin, with
# its early and late rising arrival (ps) and the gate it hangs under
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    list $clock $early $late
}

# The first clock gate above a net, through buffers and inverters
proc gate_above {net} {
    global gates
    set name [get_full_name $net]
    if {[info exists gates($name)]} { return $gates($name) }
    set gates($name) [gate_driving $net]
}

proc gate_driving {net} {
    while {[llength $net]} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {![llength $driver]} { return - }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return [get_full_name $cell] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return - }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return -
}

set sinks [open $out_dir/sinks_$corner.txt w]
puts $sinks "# corner $corner: pin kind clock early_ps late_ps gate"
set count 0
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fake* $master] ? "macro" : "register"}]
    lassign [rising_arrival $pin] clock early late
    puts $sinks [join [list [get_full_name $pin] $kind $clock $early $late [gate_above [get_nets -of_objects $pin]]] \t]
    incr count
}
foreach pin [get_pins *u_icg/CLK] {
    lassign [rising_arrival $pin] clock early late
    puts $sinks [join [list [get_full_name $pin] gate $clock $early $late [gate_above [get_nets -of_objects $pin]]] \t]
    incr count
}
puts $sinks "# end $count sinks"
close $sinks
puts "clock sinks: $count at $corner"
