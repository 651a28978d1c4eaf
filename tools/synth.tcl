#------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the nwl block
#------------------------------------------------------------------------------

set root_dir  $::env(NWL_ROOT)
set out_dir   $::env(NWL_SYNTH_DIR)
set rtl_files $::env(NWL_RTL_FILES)
source $root_dir/flow/settings.tcl
file mkdir $out_dir

#------------------------------------------------------------------------------
# Libraries and wires
#------------------------------------------------------------------------------
set_thread_count $threads
foreach lib [corner_libs SS] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform_dir/setRC.tcl

# SLVT is held to its share of the cells by a higher price on leakage
set_layout_estimate -figures [list leak_price $slvt_leak_price]

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------
# Registers keep their names and polarity, so that equivalence and the RTL
# checks of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -in_place {*}$kept_modules

read_rtl -top $top_module -include $root_dir/rtl {*}$rtl_files

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
set nwl_scan_en_free 1
set nwl_synthesis 1
read_sdc -read_dir /opt/signoff $root_dir/constraints/nwl_func.sdc

# gatesyn timed ring_rst_n into the ring's status registers against a
# required time near its own input delay (report_estimate: starts 7986 ps,
# needed 7925 ps), where layout timing gives 11 ns of slack, and then aimed
# the whole core clock at that miss (FLOW-042). The ring's port paths, at
# 20 ns with 8 ns budgets, are left to layout and sign-off.
set_false_path -from [get_clocks ring_clk_ports]
set_false_path -to [get_clocks ring_clk_ports]

# The peak list loop is built with room for the ECO's extra gate level, which
# must still fit after placement and routing
set peak_registers [get_cells -filter "ref_name == register" u_peak_list.*]
set_max_delay [expr {$clk_period - $loop_margin}] -from $peak_registers -to $peak_registers

# Instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset bypass stays as its kit cells are written, so that a constant
# scan_mode cuts rst_n at one gate
set bypass_cells [get_cells -hierarchical -filter "ref_name =~ INVx1_ASAP7* || ref_name =~ NOR2x1_ASAP7* || ref_name =~ OR2x2_ASAP7*"]
if {[llength $bypass_cells] != 8} {
    puts "ERROR: [llength $bypass_cells] reset bypass cells found, 8 expected"
    exit 1
}
set_dont_touch $bypass_cells

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/nwl.v

#------------------------------------------------------------------------------
# Cell count by flavour
#------------------------------------------------------------------------------
set count [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count cells
    if {[string match DFF* $master] || [string match SDF* $master]} { dict incr count flops }
    if {[string match ICG* $master]} { dict incr count clock_gates }
    if {[string match fake* $master]} { dict incr count macros; continue }
    foreach {flavour suffix} $flavour_suffix {
        if {[string match *_ASAP7_75t_$suffix $master]} { dict incr count $flavour }
    }
}
set slvt_share [expr {double([dict get $count SLVT]) / [dict get $count cells]}]
set report [open $out_dir/cells.rpt w]
dict for {name value} $count {
    puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.3f" slvt_share $slvt_share]
close $report
puts "cell count: $count, SLVT share [format %.3f $slvt_share]"

if {$slvt_share > $slvt_share_max} {
    puts "ERROR: SLVT share [format %.3f $slvt_share] is over $slvt_share_max"
    exit 1
}
