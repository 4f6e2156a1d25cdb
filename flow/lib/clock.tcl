# ============================================================================
# clock.tcl : clock gate drive and the sinks below a tap
# ============================================================================

# The RTL's clock gate wrapper instantiates the weakest gate, which took
# 0.39 ns at ss_100C_1v60 ahead of every gated tree in the partition. The
# gates take a stronger cell of the same function before the tree is built.
proc flow::strengthen_clock_gates {from to} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $from} continue
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $to
        $inst setDoNotTouch $dont_touch
        incr count
    }
    puts "clock: $count clock gates now $to"
}

# Registers and SRAMs below each tap, through its tree's buffers and the
# clock gates, so that a tap whose sinks are all gates is balanced by the
# registers behind them
proc flow::clocked_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            set master [[$inst getMaster] getName]
            if {$output ne "" && [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlclkp|sdlclkp)_} $master]} {
                lappend nets $output
            } else {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}
