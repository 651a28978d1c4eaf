#------------------------------------------------------------------------------
# common.tcl : design loading and stage hand-over for the layout stages
#------------------------------------------------------------------------------

set root_dir  $::env(NWL_ROOT)
set synth_dir $::env(NWL_SYNTH_DIR)
set place_dir $::env(NWL_PLACE_DIR)
source $root_dir/flow/settings.tcl
file mkdir $place_dir
set_thread_count $threads

# Libraries of the slow corner, where placement is judged
proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
}

# The layout flow leaves scan_en free, so that shift paths are timed too
proc read_constraints {} {
    set ::nwl_scan_en_free 1
    read_sdc $::root_dir/constraints/nwl_func.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc open_stage {name} {
    read_libraries
    read_db $::place_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::place_dir/$name.odb
    write_def $::place_dir/$name.def
}

proc block {} {
    [ord::get_db] getChip
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Instances of a master, in the order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
