#------------------------------------------------------------------------------
# views_timing.tcl : Liberty of one corner, or the resolved SDC of one mode
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
set_thread_count $::env(NWL_THREADS)
set revision $::env(NWL_VIEWS_REVISION)
set out_dir $::env(NWL_VIEWS_DIR)
set spef_stem $out_dir/$revision
set corner [string tolower $::env(NWL_VIEWS_CORNER)]

# One corner alone for a Liberty view: with both loaded, the fast view would
# take the slow clock-to-output. The SDC is resolved with both corners, so
# that its reference pins lie near the mean clock arrival at each.
if {$corner eq "both"} {
    read_corner_libraries
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs [string toupper $corner]] {
        read_liberty $lib
    }
}
read_db $::env(NWL_VIEWS_DB)

if {$corner eq "both"} {
    foreach scene [dict keys $timing_corners] {
        read_spef -corner $scene ${spef_stem}_$scene.spef
    }
} else {
    read_spef ${spef_stem}_$corner.spef
}

# Port delays count from the mean clock arrival at the registers once the
# tree is built; the views SDC sets no driving cell on the clock ports
set ::clock_tree_built 1
read_sdc $::env(NWL_VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$corner eq "both"} {
    write_sdc -digits 4 $::env(NWL_VIEWS_OUT)

    # The memories' derates name the run-time library copies of each corner.
    # They are written back by cell name alone, once each, so that the file
    # reads with any library names.
    set file [open $::env(NWL_VIEWS_OUT)]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set seen [dict create]
    foreach line $lines {
        regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $line {get_lib_cells {*/\1}} line
        if {[string match {set_timing_derate *} $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    set file [open $::env(NWL_VIEWS_OUT) w]
    puts -nonewline $file [join $kept \n]
    close $file
} else {
    write_timing_model -library_name ${revision}_$corner -cell_name $top_module $::env(NWL_VIEWS_OUT)
}
