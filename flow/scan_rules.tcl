#------------------------------------------------------------------------------
# scan_rules.tcl : rules that every scan chain order keeps
#------------------------------------------------------------------------------

# No chain may end on the first stage of a synchronizer, so such a flop trades
# places with the one before it
proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *stage1_q* [[lindex $chain $last] getName]]} {
        set previous [lindex $chain $last-1]
        lset chain $last-1 [lindex $chain $last]
        lset chain $last $previous
        incr last -1
    }
    if {[string match *stage1_q* [[lindex $chain end] getName]]} {
        error "a chain ends on a synchronizer's first stage"
    }
    return $chain
}
