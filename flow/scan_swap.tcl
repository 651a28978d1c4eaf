#------------------------------------------------------------------------------
# scan_swap.tcl : mux-D scan flops in place of the plain flops
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
open_stage 5_pdn

# DFFHQNxN becomes SDFHxN of the same drive. Both give only QN, so the data
# polarity stays; SI is left open until the stitch after global placement.
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [block] scan_en]
    [[block] findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
        if {[string match DFF* $master]} { lappend plain [$inst getName] }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
global_connect

puts "scan swap: $swapped flops"
save_stage 6_scan_swap
