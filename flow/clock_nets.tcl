#------------------------------------------------------------------------------
# clock_nets.tcl : nets of the clock networks and their routing layers
#------------------------------------------------------------------------------

# Nets from the clock ports through tree buffers and clock gates
proc clock_network_nets {} {
    set nets {}
    foreach port {clk ring_clk} {
        lappend nets [[[block] findBTerm $port] getNet]
    }
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    dict values $found
}

# Every net of a clock network, trunk and leaves, keeps to the clock layers
proc clock_net_layers {} {
    set names [lmap net [clock_network_nets] { $net getName }]
    set_net_routing -layers [join $::clock_layers -] [get_nets $names]
    puts "clock nets on [join $::clock_layers -]: [llength $names]"
}
