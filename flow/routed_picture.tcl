#------------------------------------------------------------------------------
# routed_picture.tcl : small image of the routed layout
#------------------------------------------------------------------------------

set root_dir  $::env(NWL_ROOT)
set route_dir $::env(NWL_ROUTE_DIR)
source $root_dir/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $route_dir/14_hold.def

# The supply mesh would hide the signal wires, so it is left out
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

save_image -resolution 0.8 $route_dir/routed.png
