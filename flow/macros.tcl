#------------------------------------------------------------------------------
# macros.tcl : bank groups and north band macros, found by master name
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc master_size {master} {
    set lib_master [[ord::get_db] findMaster $master]
    list [microns [$lib_master getWidth]] [microns [$lib_master getHeight]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

#------------------------------------------------------------------------------
# Capture banks
#------------------------------------------------------------------------------
# Two groups of five, flush with the south edge. Within a group the banks face
# in pairs across a channel (MY, channel, R0), back to back between pairs, and
# the innermost bank faces the central column.
set banks [instances_of $bank_master]
if {[llength $banks] != 10} {
    error "expected 10 instances of $bank_master, found [llength $banks]"
}
lassign [master_size $bank_master] bank_width bank_height
set bank_y $core_bottom

# Back-to-back banks abut, so that no row is left between them.
set x $core_left
foreach inst [lrange $banks 0 4] orientation {MY R0 MY R0 MY} gap_after {1 0 1 0 0} {
    place $inst $x $bank_y $orientation
    set x [expr {$x + $bank_width + $gap_after * $bank_channel}]
}

set x [expr {$core_right - $bank_width}]
foreach inst [lreverse [lrange $banks 5 9]] orientation {R0 MY R0 MY R0} gap_before {1 0 1 0 0} {
    place $inst $x $bank_y $orientation
    set x [expr {$x - $bank_width - $gap_before * $bank_channel}]
}

#------------------------------------------------------------------------------
# North band
#------------------------------------------------------------------------------
# Flush with the north edge, pins west, with full rows between and beside
# them. CRS buffers and profile sit west, FFT delay stages east.
proc band_macros {masters} {
    set found {}
    foreach master $masters {
        foreach inst [instances_of $master] {
            if {$inst ni $found} { lappend found $inst }
        }
    }
    return $found
}

set west_band {}
set east_band {}
foreach inst [band_macros $band_master_west] {
    if {[string match u_crs.* [$inst getName]]} { lappend west_band $inst }
}
foreach inst [band_macros $band_master_east] {
    if {[string match u_fft.* [$inst getName]]} { lappend east_band $inst }
}
if {[llength $west_band] != 3 || [llength $east_band] != 2} {
    error "expected three CRS and two FFT macros, found [llength $west_band] and [llength $east_band]"
}

set x [expr {$core_left + $band_spacing}]
foreach inst $west_band {
    lassign [master_size [[$inst getMaster] getName]] width height
    set x [snap_up $x $macro_grid_x]
    place $inst $x [snap_down [expr {$core_top - $height}] 0.048] R0
    set x [expr {$x + $width + $band_spacing}]
}

set x [expr {$core_right - $band_spacing}]
foreach inst [lreverse $east_band] {
    lassign [master_size [[$inst getMaster] getName]] width height
    set x [snap_down [expr {$x - $width}] $macro_grid_x]
    place $inst $x [snap_down [expr {$core_top - $height}] 0.048] R0
    set x [expr {$x - $band_spacing}]
}

save_stage 2_macros
