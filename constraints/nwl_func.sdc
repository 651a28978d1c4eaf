#------------------------------------------------------------------------------
# nwl_func.sdc : functional mode constraints of nwl (ps, fF)
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Speed grade
#------------------------------------------------------------------------------
# The flow's settings give clk_period (ps). Sign-off and the views' sessions
# name the grade in NWL_GRADE instead, and its grade file is read here.
if {![info exists clk_period]} {
    set nwl_grade 1000
    if {[info exists NWL_GRADE]} {
        set nwl_grade $NWL_GRADE
    } elseif {[info exists ::env(NWL_GRADE)]} {
        set nwl_grade $::env(NWL_GRADE)
    }
    set nwl_root [expr {[info exists ::env(NWL_ROOT)] ? $::env(NWL_ROOT) : [pwd]}]
    source [file join $nwl_root flow grade_$nwl_grade.tcl]
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory views are typical only, so their delays carry 10% each way
set memory_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------
# Scan mode is static and low in functional mode
set_case_analysis 0 [get_ports scan_mode]

if {[info exists nwl_scan_en_free] && $nwl_scan_en_free} {
    # The layout flow leaves scan_en free, so that shift paths get hold repair.
    # It switches only between shift cycles of ten core periods, so its setup
    # to the scan flops is checked over ten periods and its hold at launch.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
} else {
    # Scan enable is low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

#------------------------------------------------------------------------------
# Port drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the registers. Synthesis
# times ports from the clock port, less the depth of the tree it foresees,
# so it gets virtual clocks of the same periods, whose edges are those at
# the registers. Layout and sign-off use the clocks themselves.
proc port_clock {name period} {
    if {[info exists ::nwl_synthesis] && $::nwl_synthesis} {
        create_clock -name ${name}_ports -period $period
        return [list -clock ${name}_ports]
    }
    return [at_mean_arrival $name]
}

#------------------------------------------------------------------------------
# clk: front-end stream
#------------------------------------------------------------------------------
set clk_outside [port_clock clk $clk_period]

set fe_inputs  [get_ports {s_axis_fe_tdata[*] s_axis_fe_tvalid}]
set fe_outputs [get_ports s_axis_fe_tready]
set_input_delay  {*}$clk_outside -max 450 $fe_inputs
set_input_delay  {*}$clk_outside -min 0   $fe_inputs
set_output_delay {*}$clk_outside -max 450 $fe_outputs
set_output_delay {*}$clk_outside -min 0   $fe_outputs

#------------------------------------------------------------------------------
# clk: host streams
#------------------------------------------------------------------------------
set host_inputs  [get_ports {s_axis_host_tdata[*] s_axis_host_tlast s_axis_host_tvalid m_axis_host_tready}]
set host_outputs [get_ports {m_axis_host_tdata[*] m_axis_host_tlast m_axis_host_tvalid s_axis_host_tready}]
set_input_delay  {*}$clk_outside -max 550 $host_inputs
set_input_delay  {*}$clk_outside -min 0   $host_inputs
set_output_delay {*}$clk_outside -max 550 $host_outputs
set_output_delay {*}$clk_outside -min 0   $host_outputs

#------------------------------------------------------------------------------
# clk: reset and scan
#------------------------------------------------------------------------------
set clk_test_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
# Reset and scan have no budget in the specification; a nominal 10 ps stands
# for the outside wire, so that every port carries a delay above zero
set_input_delay  {*}$clk_outside -max 10 $clk_test_inputs
set_input_delay  {*}$clk_outside -min 0  $clk_test_inputs
set_output_delay {*}$clk_outside -max 10 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0  $clk_test_outputs

# rst_n is asynchronous and enters the two-flop reset synchronizer, so it has
# no input delay; its path is bounded to one core period, with no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The layout and synthesis steps count an endpoint that only a maximum delay
# from a port bounds as unconstrained, so they get a nominal input delay on
# rst_n as well; sign-off reads it as asynchronous, without one
if {[info exists nwl_scan_en_free] && $nwl_scan_en_free} {
    set_input_delay {*}$clk_outside -max 10 [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0  [get_ports rst_n]
}

#------------------------------------------------------------------------------
# ring_clk: configuration ring and its scan chain
#------------------------------------------------------------------------------
set ring_outside [port_clock ring_clk 20000]

set ring_inputs  [get_ports {ring_rst_n ring_data_in ring_shift ring_update}]
set ring_outputs [get_ports ring_data_out]
set_input_delay  {*}$ring_outside -max 8000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 8000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

set_input_delay  {*}$ring_outside -max 10 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -min 0  [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 10 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0  [get_ports {scan_out[16]}]

#------------------------------------------------------------------------------
# clk and ring_clk crossings
#------------------------------------------------------------------------------
# The ring and the core exchange a four-phase handshake with held data through
# synchronizers; each crossing is bounded to one core period and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge and status snapshot back to the ring, bounded the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
