#------------------------------------------------------------------------------
# pins.tcl : north stream pins in the interconnect block's order, west test pins
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 2_macros

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_top [microns [[[block] getCoreArea] yMax]]

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc ascending {name width} {
    lreverse [bus $name $width]
}

#------------------------------------------------------------------------------
# North edge
#------------------------------------------------------------------------------
# West to east: host out, clock and reset, host in, front end. Buses run from
# their top bit, so that each field keeps the order of the interconnect block.
set north [concat \
    [bus m_axis_host_tdata 64] m_axis_host_tlast m_axis_host_tvalid m_axis_host_tready \
    clk rst_n \
    [bus s_axis_host_tdata 64] s_axis_host_tlast s_axis_host_tvalid s_axis_host_tready \
    [bus s_axis_fe_tdata 24] s_axis_fe_tvalid s_axis_fe_tready]

# Spread over the edge on the M5 grid, clear of the corners
set corner_clearance 10.0
set north_pitch [snap_down [expr {($die_width - 2 * $corner_clearance) / ([llength $north] - 1)}] 0.048]
set x [snap_up $corner_clearance 0.048]
foreach pin $north {
    place_pin -pin_name $pin -layer $north_pin_layer -location [list [expr {$x + 0.024}] $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

#------------------------------------------------------------------------------
# West edge
#------------------------------------------------------------------------------
# North to south: ring, then scan, all in the band above the west bank group
set west [concat \
    ring_clk ring_rst_n ring_data_in ring_data_out ring_shift ring_update \
    scan_en scan_mode [ascending scan_in 17] [ascending scan_out 17]]

set bank_top 0.0
foreach inst [instances_of $bank_master] {
    set bank_top [expr {max($bank_top, [microns [[$inst getBBox] yMax]])}]
}
set west_top [expr {$core_top - $corner_clearance}]
set west_bottom [expr {$bank_top + 4.0}]
set west_pitch [snap_down [expr {($west_top - $west_bottom) / ([llength $west] - 1)}] 0.048]
if {$west_pitch < 0.192} {
    error "west edge band of [expr {$west_top - $west_bottom}] um is too short for [llength $west] pins"
}
set y [snap_down $west_top 0.048]
foreach pin $west {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 [expr {$y + 0.012}]] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

puts [format "pins: %d north at %.3f um, %d west at %.3f um" [llength $north] $north_pitch [llength $west] $west_pitch]
save_stage 3_pins
