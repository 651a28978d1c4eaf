#------------------------------------------------------------------------------
# nwl_shift.sdc : scan shift mode constraints of nwl (ps, fF)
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
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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
# Scan mode is static and high while the chains shift
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Port drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# clk: streams, reset and core chains
#------------------------------------------------------------------------------
# No port has a budget while the chains shift; a nominal 10 ps stands for the
# outside wire, so that every port carries a delay above zero
set clk_outside [at_mean_arrival clk]

set clk_inputs  [get_ports {s_axis_fe_tdata[*] s_axis_fe_tvalid s_axis_host_tdata[*] s_axis_host_tlast s_axis_host_tvalid m_axis_host_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {s_axis_fe_tready m_axis_host_tdata[*] m_axis_host_tlast m_axis_host_tvalid s_axis_host_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$clk_outside -max 10 $clk_inputs
set_input_delay  {*}$clk_outside -min 0  $clk_inputs
set_output_delay {*}$clk_outside -max 10 $clk_outputs
set_output_delay {*}$clk_outside -min 0  $clk_outputs

# The tester holds rst_n steady through shift and capture and changes it only
# between patterns, so it is asynchronous to the shift clocks: no input delay,
# a bound of one shift period, and no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

#------------------------------------------------------------------------------
# ring_clk: ring and its chain
#------------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_data_in ring_shift ring_update scan_in[16]}]
set ring_outputs [get_ports {ring_data_out scan_out[16]}]
set_input_delay  {*}$ring_outside -max 10 $ring_inputs
set_input_delay  {*}$ring_outside -min 0  $ring_inputs
set_output_delay {*}$ring_outside -max 10 $ring_outputs
set_output_delay {*}$ring_outside -min 0  $ring_outputs

#------------------------------------------------------------------------------
# clk and ring_clk crossings
#------------------------------------------------------------------------------
# The two clocks come from separate tester sources, and the chains never cross
# domains; the functional handshake paths stay bounded to one core period of
# functional mode without a hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge and status snapshot back to the ring, bounded the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
