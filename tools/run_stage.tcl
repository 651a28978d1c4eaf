#------------------------------------------------------------------------------
# run_stage.tcl : one layout stage under laypnr, then its hook
#------------------------------------------------------------------------------

set stage $::env(NWL_STAGE)
source $::env(NWL_ROOT)/flow/$stage.tcl

set hook $::env(NWL_ROOT)/tools/hooks/$stage.tcl
if {[file exists $hook]} {
    source $hook
}
