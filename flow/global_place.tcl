#------------------------------------------------------------------------------
# global_place.tcl : peak list region and timing-driven global placement
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 6_scan_swap

#------------------------------------------------------------------------------
# Peak list region
#------------------------------------------------------------------------------
# The list sits in the north of the central column at a lower density, so that
# the spare cells and the ECO's extra gate level find room beside it
set peak_insts {}
set peak_area 0.0
foreach inst [[block] getInsts] {
    if {[string match u_peak_list.* [$inst getName]]} {
        lappend peak_insts $inst
        set master [$inst getMaster]
        set peak_area [expr {$peak_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

set column_left 0.0
set column_right 1e9
set bank_top 0.0
foreach inst [instances_of $bank_master] {
    set box [$inst getBBox]
    set bank_top [expr {max($bank_top, [microns [$box yMax]])}]
    if {[microns [$box xMax]] < [microns [[[block] getCoreArea] xMax]] / 2} {
        set column_left [expr {max($column_left, [microns [$box xMax]])}]
    } else {
        set column_right [expr {min($column_right, [microns [$box xMin]])}]
    }
}
set core_top [microns [[[block] getCoreArea] yMax]]
set region_width [expr {$column_right - $column_left - 2 * $peak_region_margin}]
set region_height [snap_up [expr {max($peak_area / $peak_region_density / $region_width, 20.0)}] $row_height]
set region_top [snap_down [expr {$core_top - $peak_region_margin}] $row_height]
set region_box [list [expr {$column_left + $peak_region_margin}] [expr {$region_top - $region_height}] \
                     [expr {$column_right - $peak_region_margin}] $region_top]

set region [odb::dbRegion_create [block] peak_list]
odb::dbBox_create $region {*}[lmap value $region_box { dbu $value }]
set group [odb::dbGroup_create $region peak_list]
foreach inst $peak_insts {
    $group addInst $inst
}
puts [format "peak list region: %d cells, %.1f um2, box %s" [llength $peak_insts] $peak_area $region_box]

#------------------------------------------------------------------------------
# Bank channels
#------------------------------------------------------------------------------
# Each bank's first register stage (read data, write data, address and their
# clock gates) is held in the channel or column strip that the bank's pins face
proc bank_index {name} {
    if {[regexp {^u_bank_(\d+)\.} $name -> index]} { return $index }
    return -1
}

set channel_members [dict create]
foreach bank [expr {$bank_channel_regions ? [instances_of $bank_master] : {}}] {
    set box [$bank getBBox]
    set index [bank_index [$bank getName]]
    if {[$bank getOrient] eq "MY"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $bank_channel]}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - [dbu $bank_channel]}] [$box yMin] [$box xMin] [$box yMax]]
    }
    dict lappend channel_members $strip $index
}

set channel_count 0
dict for {strip indices} $channel_members {
    set region [odb::dbRegion_create [block] channel_$channel_count]
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region channel_$channel_count]
    set members 0
    foreach inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^u_(replay|capture)\.g_bank\[(\d+)\]\.} $name -> unit index]} continue
        if {$index in $indices} {
            $group addInst $inst
            incr members
        }
    }
    puts "bank channel $channel_count: banks $indices, $members cells"
    incr channel_count
}

set_placement_padding -instances [get_cells -hierarchical u_peak_list.*] -left $peak_list_padding -right $peak_list_padding

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

save_stage 7_global
