#------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
#------------------------------------------------------------------------------

source $::env(NWL_ROOT)/flow/common.tcl
source $root_dir/flow/scan_rules.tcl
open_stage 7_global

#------------------------------------------------------------------------------
# Flops by clock
#------------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

# The clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create clk {} ring_clk {}]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

#------------------------------------------------------------------------------
# Chain order
#------------------------------------------------------------------------------
# Core flops are cut into bands of equal count from north to south. Each chain
# runs east along the lower half of its band and back west along the upper
# half, so that both its ends lie near the scan pins on the west edge.
proc band_chain {insts} {
    set placed [lmap inst $insts { list $inst {*}[location $inst] }]
    set by_y [lsort -real -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $lower $upper] { lindex $entry 0 }
}

set core_flops [lmap entry [lsort -real -decreasing -index 1 \
    [lmap inst [dict get $flops clk] { list $inst [lindex [location $inst] 1] }]] { lindex $entry 0 }]
set total [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
    lappend chains [settle_end [band_chain [lrange $core_flops $start [expr {$start + $length - 1}]]]]
    incr start $length
}

# The ring chain follows its flops west to east, low then high
lappend chains [settle_end [band_chain [dict get $flops ring_clk]]]

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Scan outputs are tied low in the netlist: the tie's buffer goes, and the
# port takes the last flop of its chain
proc free_output {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            error "$name is driven by [$inst getName], not by a tie"
        }
        odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $net
}

set report [open $place_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    free_output "scan_out\[$index\]"
    [[block] findBTerm "scan_out\[$index\]"] connect $previous
    set clock [expr {$index < $core_chains ? "clk" : "ring_clk"}]
    puts $report [format "chain %2d %-8s %5d %s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# Ties left without a load go
foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "scan stitch: [llength $chains] chains, [dict size $flops] clocks, $total core flops, [llength [dict get $flops ring_clk]] ring flops"
save_stage 8_scan_stitch
