#------------------------------------------------------------------------------
# timing_session.tcl : routed netlist at one corner with sign-off's parasitics
#------------------------------------------------------------------------------

set root_dir    $::env(NWL_ROOT)
set corner      $::env(NWL_CORNER)
set signoff_dir $::env(NWL_SIGNOFF_DIR)
set netlist     $::env(NWL_NETLIST)
set out_dir     $::env(NWL_OUT_DIR)
set mode        [expr {[info exists ::env(NWL_MODE)] ? $::env(NWL_MODE) : "func"}]
source $root_dir/flow/settings.tcl
set_thread_count $::env(NWL_THREADS)
file mkdir $out_dir

#------------------------------------------------------------------------------
# Routed netlist and one corner
#------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top_module

#------------------------------------------------------------------------------
# Sign-off's parasitics, then the mode's constraints
#------------------------------------------------------------------------------
# The SDC asks for the mean clock arrival at the registers, so the parasitics
# are read before it, and once more after it for the port loads it sets
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
    error "no parasitics for $corner: $spef"
}
read_spef $spef

set ::clock_tree_built 1
set sdc $root_dir/constraints/nwl_$mode.sdc
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.rpt
