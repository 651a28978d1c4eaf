#------------------------------------------------------------------------------
# eco_synth.tcl : gatesyn run of the patched RTL on four threads
#------------------------------------------------------------------------------

# The flow's own synthesis script runs unchanged, with its thread count capped
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {min($count, $::env(NWL_THREADS))}]
}

source $::env(NWL_ROOT)/tools/synth.tcl
