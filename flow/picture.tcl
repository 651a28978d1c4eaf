#------------------------------------------------------------------------------
# picture.tcl : image of the placed layout
#------------------------------------------------------------------------------

set root_dir  $::env(NWL_ROOT)
set place_dir $::env(NWL_PLACE_DIR)
source $root_dir/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $place_dir/10_place.def

# The supply mesh would hide the cells, so it is left out of the picture
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

save_image -resolution 0.25 $place_dir/placed.png
