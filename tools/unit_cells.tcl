#------------------------------------------------------------------------------
# unit_cells.tcl : flow synthesis with module boundaries kept, for counting
#------------------------------------------------------------------------------

# The flow's own script is read and run with the edits below, so that the
# count follows every change to it. An edit whose line is no longer found
# stops the run, because the count would then come from another synthesis.
set flow_script [file join [file dirname [info script]] synth.tcl]
set channel [open $flow_script]
set flow_text [read $channel]
close $channel

#------------------------------------------------------------------------------
# Edits
#------------------------------------------------------------------------------
# Four threads, since the count runs beside other work on the build machine
set thread_edit [list {set_thread_count $threads} {set_thread_count 4}]

# Logic is optimized across the boundaries and each cell is then grouped into
# the module that holds it
set hierarchy_edit [list {set_keep_hierarchy -in_place} \
    "set_keep_hierarchy -all -across\nset_keep_hierarchy -in_place"]

# With the boundaries kept, a register's name carries its instance path with
# a slash, and the flow's name pattern for the peak list loop finds nothing
set loop_edit [list {[get_cells -filter "ref_name == register" u_peak_list.*]} {[peak_list_registers]}]

foreach edit [list $thread_edit $hierarchy_edit $loop_edit] {
    lassign $edit old new
    if {[string first $old $flow_text] < 0} {
        puts "ERROR: $flow_script no longer holds: $old"
        exit 1
    }
    set flow_text [string map [list $old $new] $flow_text]
}

proc peak_list_registers {} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name == register" *] {
        if {[string match u_peak_list/* [get_property $cell full_name]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        puts "ERROR: no peak list registers found for the loop constraint"
        exit 1
    }
    puts "peak list registers: [llength $found]"
    return $found
}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
eval $flow_text
