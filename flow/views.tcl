#------------------------------------------------------------------------------
# views.tcl : abstract, netlists and parasitics of a routed revision
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set_thread_count $::env(NWL_THREADS)
set revision $::env(NWL_VIEWS_REVISION)
set out_dir $::env(NWL_VIEWS_DIR)

read_libraries
read_db $::env(NWL_VIEWS_DB)

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------
# Every layer that the block uses is closed over the whole die, so the top
# routes over it only on layers that the block leaves free and reaches the
# signal pins at the die edge and the supply pins on M9
write_abstract_lef -bloat_occupied_layers $out_dir/$revision.lef

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------
# Fillers, taps and other cells with supply pins only have no place in either
set physical {}
foreach master [lsort -unique [lmap inst [[block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
puts "cells left out of the netlists: [join $physical {, }]"
write_verilog -remove_cells $physical $out_dir/$revision.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$revision.pg.v

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# The flow's own extraction, with the platform's wire and via values. The
# ASAP7 rules hold one model, so the slow and the fast RC corner are the same
# extraction, as at sign-off.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/${revision}_ss.spef
file copy -force $out_dir/${revision}_ss.spef $out_dir/${revision}_ff.spef
