# ============================================================================
# checks.tcl : constraint, placement and supply checks of a stage
# ============================================================================
# Each check stops the run with an error naming what failed.

# Pins matching a pattern of tied_clock_pins may stay unclocked: they are
# clock pins held at a constant, such as an unused SRAM port.
proc flow::check_constraints {{tied_clock_pins {}}} {
    set faults {}
    foreach mode $flow::modes {
        set_mode $mode
        tee -variable said -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
        set kept {}
        foreach block [split [regsub -all {\n\s*\n} [string trim $said] "\x01"] "\x01"] {
            set lines [split [string trim $block] \n]
            set title [lindex $lines 0]
            set pins {}
            foreach line [lrange $lines 1 end] {
                set pin [string trim $line]
                set tied 0
                foreach pattern $tied_clock_pins {
                    if {[string match $pattern $pin]} { set tied 1 }
                }
                if {!$tied} { lappend pins $pin }
            }
            if {[string match "*unclocked register/latch pins*" $title] && ![llength $pins]} continue
            if {$title ne ""} { lappend kept [join [concat [list $title] $pins] \n] }
        }
        if {[llength $kept]} {
            puts [join $kept \n]
            lappend faults "$mode: [lindex [split [lindex $kept 0] \n] 0]"
        }
    }
    set_mode [lindex $flow::modes 0]
    if {[llength $faults]} { error "check_setup: [join $faults {; }]" }
}

proc flow::check_legal {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro [$inst getName] lies outside the die"
        }
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
    }
    tee -variable said -quiet [list check_placement -verbose -report_file_name $flow::build/reports/placement_faults.rpt]
    puts -nonewline $said
    if {[regexp {\[(ERROR|WARNING) DPL-[0-9]+\][^\n]*} $said fault]} { error "check_placement: $fault" }
}

# Every supply pin of every cell is on its net, and each net's grid is one
# piece with pins of its own.
proc flow::check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open
                if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [$iterm getSigType]] net" }
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    foreach net [list $flow::power_net $flow::ground_net] {
        check_power_grid -net $net -error_file $flow::build/reports/grid_$net.rpt
    }
}
