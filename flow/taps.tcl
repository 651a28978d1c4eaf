#------------------------------------------------------------------------------
# taps.tcl : row cuts around the macros, well taps and end caps
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 3_pins

# Row pieces under the minimum width beside a macro would get no tap, so they
# are dropped rather than left for placement
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

save_stage 4_taps
