#------------------------------------------------------------------------------
# spares.tcl : spare gates among the peak list cells for the functional ECO
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 8_scan_stitch

# Spares go where the peak list cells stand, in its region, with inputs on
# one tie-low cell for every ten spares. All of them are dont_touch. A tie's
# net is named apart from the tie itself, because a parasitics file reads a
# node of a net named as an instance as a pin of that instance.
set region [[block] findRegion peak_list]
set group [[block] findGroup peak_list]
set peak_cells {}
foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    lappend peak_cells [list $x $y]
}
if {![llength $peak_cells]} {
    error "the peak list group has no placed cells"
}

proc cell_master {name} {
    [ord::get_db] findMaster ${name}_ASAP7_75t_L
}

# Each spare lands on a peak list cell picked in a fixed stride, nudged by half a row
set stride [expr {max(1, [llength $peak_cells] / $spare_count)}]
set tie_net NULL
for {set index 0} {$index < $spare_count} {incr index} {
    lassign [lindex $peak_cells [expr {($index * $stride) % [llength $peak_cells]}]] x y
    if {$index % 10 == 0} {
        set tie [odb::dbInst_create [block] [cell_master $spare_tie] spare_tie_[expr {$index / 10}]]
        set tie_net [odb::dbNet_create [block] spare_low_[expr {$index / 10}]]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x [expr {$y + [dbu $row_height]}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $group addInst $tie
    }
    set master [cell_master [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]]
    set spare [odb::dbInst_create [block] $master spare_$index]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    $group addInst $spare
}
$tie_net setDoNotTouch 1
foreach net [[block] getNets] {
    if {[string match spare_low_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

puts "spares: $spare_count gates on [expr {($spare_count + 9) / 10}] ties"
save_stage 9_spares
