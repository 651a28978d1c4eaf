#------------------------------------------------------------------------------
# settings.tcl : flow settings of the nwl block, by stage
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Platform
#------------------------------------------------------------------------------
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set lef_dir        $platform_dir/lef
set tech_lef       $lef_dir/asap7_tech_1x_201209.lef
set site_name      asap7sc7p5t
set threads        8

# Cell flavours: LVT is the main one and gives every register and clock cell
set flavour_suffix {LVT L SLVT SL RVT R}
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Timing corners of the stages from the clock tree on
set timing_corners {ss SS ff FF}

set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Liberty of one corner (SS, TT or FF): LVT first, since the first file sets the time unit
proc corner_libs {corner} {
    set files {}
    foreach flavour {LVT SLVT RVT} {
        lappend files $::lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    concat $files $::macro_libs
}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
set top_module     nwl
set kept_modules   {nwl_peak_match}

# Small cells crowd the pins; DFFHQx4 has no scan twin; scan flops come in at the swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set slvt_share_max 0.28
set slvt_leak_price 0.30
set loop_margin    150

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
set utilization    0.54

# Outline frozen at RTL freeze (commit e085f01): 14,846.6 um2 of cells with
# their scan flops and 36,070.1 um2 of macros at 54%, 3:2, on the grid
set frozen_core_width  376.272
set frozen_core_height 252.720
set aspect_width   3.0
set aspect_height  2.0
set core_margin    2.16
set row_height     0.270
set site_width     0.054

# Macro origins snap to this grid: sites and M5 tracks in x, rows and M4 tracks in y
set macro_grid_x   0.432
set macro_grid_y   2.160

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set bank_master    fakeram7_2048x39
set bank_channel   16.2
set macro_halo     1.0
set band_master_west {fakeram_256x64 fakeregfile_128x64}
set band_master_east {fakeregfile_128x64 fakeregfile_64x64}
set band_spacing   20.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set north_pin_layer M5
set west_pin_layer  M4

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
set rail_width     0.018
set m5_width       0.120
set m5_spacing     0.072
set m5_pitch       5.400
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.400
set m7_width       0.544
set m7_pitch       10.800
set m8_width       1.600
set m8_pitch       10.800
set m9_width       1.600
set m9_pitch       10.800

# The north band's memories draw 3.4 to 6.1 mW each on 8.36 to 16.72 um of
# width: their own grid crosses their M4 supply pins with M5 straps at 1.08 um
# and M6 straps at 2.7 um, clear of the west pin column, and joins the M7 straps
set band_grid_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set band_m5_pitch  1.080
set band_m5_offset 2.000
set band_m6_pitch  2.700
set band_m6_offset 1.000

# Via arrays at the pitch that the spacing rules of V6 and V8 allow
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
set tap_master     TAPCELL_ASAP7_75t_L
set tap_distance   25
set row_min_width  14.0

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
set scan_master    SDFHx1_ASAP7_75t_L
set core_chains    16
set ring_chain     16

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set place_density  0.60
set peak_region_density 0.35
set peak_region_margin 4.0
set peak_list_padding 1
set bank_channel_regions 1
set spare_count    200
set spare_masters  {NAND2x1 NOR2x1 INVx1 AND2x2 OR2x2 XNOR2x1 AO22x1 OAI21x1}
set spare_tie      TIELOx1
set min_layer      M2
set max_layer      M7

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers   {M5 M6}
set clock_max_skew 40
set clock_cluster_diameter 30
set macro_skew_max 20
set macro_stage_delay 50.0
set macro_sources_tried 4
set macro_wire_delay 0.1
set macro_wire_weight 0.2
set macro_clock_pins {clk wclk rclk}

#------------------------------------------------------------------------------
# Repair after the tree
#------------------------------------------------------------------------------
set setup_margin   10
set hold_margin    10
set hold_buffer    BUFx2_ASAP7_75t_L

# Ports: clocks get their trees, every other switching port a buffer of its own
set clock_ports    {clk ring_clk}
set port_buffer    BUFx2_ASAP7_75t_L

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set pin_column_masters {fakeregfile_128x64}
set pin_column_outside 0.3
set pin_column_inside  0.1
set pin_column_spacing 0.072

#------------------------------------------------------------------------------
# Detailed route and fill
#------------------------------------------------------------------------------
set route_end_iteration 64
set filler_masters [concat {*}[lmap suffix {L SL R} { list FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix }]]
set extraction_rules $platform_dir/rcx_patterns.rules

#------------------------------------------------------------------------------
# Hold repair on routed wires
#------------------------------------------------------------------------------
# The block's own hold target is 10 ps at FF. Sign-off's timing reads logic
# endpoints up to 3 ps lower than this stage, and the memories' pins up to
# 6.2 ps lower (run 013), so the repair aims at 13 ps, and the memories'
# clock pins carry 4 ps of hold uncertainty over the SDC's 8 ps
# (specification 20.3).
set routed_hold_target  10
set routed_hold_margin  13
set memory_hold_uncertainty 12
set routed_setup_guard  30
set hold_column_keepout 3.0
# The design repair on routed wires keeps every driver's slew 10% under the
# library's limit (0.32 ns), since sign-off times its own extraction
set routed_slew_margin 10

#------------------------------------------------------------------------------
# Speed grade
#------------------------------------------------------------------------------
# The grade file sets the core clock period and may override any setting
# above; NWL_GRADE names it, the base grade by default
set grade [expr {[info exists ::env(NWL_GRADE)] ? $::env(NWL_GRADE) : 1000}]
source [file join [file dirname [info script]] grade_$grade.tcl]
