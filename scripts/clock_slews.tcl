# ============================================================================
# clock_slews.tcl : slew at every pin of the clock trees
# ============================================================================
# FLOW_STAGE names the top's routed database and FLOW_CORNERS the one corner
# of the session. FLOW_REPORT, if set, receives every gate's output pin and
# the worst pins. FLOW_FAULT=limit holds every pin to a tenth of its limit,
# so that the check is seen to fail.

source flow/sooke_fgd/setup.tcl
if {[llength $flow::corners] != 1} { error "clock_slews: one corner a session, not $flow::corners" }
set corner [lindex $flow::corners 0]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]

# Every clock pin at 0.5 ns, and at the typical corner the registers' clock
# pins and the gates' outputs at sign-off's 150 ps
set scale 1.0
switch -- $fault {
    ""      {}
    limit   { set scale 0.1 }
    default { error "unknown fault $fault" }
}
set max_slew [expr {$scale * 0.5}]
set typical [string match tt_* $corner]
set typical_slew [expr {$scale * 0.150}]

# The SRAM views as the floorplan stage wrote them, so that the check
# writes nothing into the block's build folder
proc flow::sram_views {} {
    set folder $flow::build/views
    set files [list $folder/$flow::sram_master.lef $folder/${flow::sram_master}_$flow::sram_corner.lib]
    foreach file $files {
        if {![file exists $file]} { error "clock_slews: no view $file" }
    }
    return $files
}

set stage $::env(FLOW_STAGE)
set spef $flow::build/$stage.$corner.spef
if {![file exists $spef]} { error "clock_slews: no extracted wires $spef" }

flow::open_top_stage $stage
flow::read_constraints
foreach mode $flow::modes { read_spef -corner ${mode}_$corner $spef }
worst_slack -max
flow::constrain_behind_tree

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins of the trees
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters and gates to the sinks:
# registers, SRAM clock pins and the partitions' clock pins
proc timing_pin {iterm} {
    set name "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "clock_slews: no timing pin $name" }
    return $pin
}

set pins {}
foreach port {core_clk hclk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind sink
            if {[$iterm isOutputSignal]} {
                set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate output" : "driver"}]
            } elseif {[$inst findITerm GCLK] ne "NULL"} {
                set kind "gate input"
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $flow::sram_master} {
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
                }
                if {$output ne "" && [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
                    set kind "buffer input"
                    lappend nets $output
                }
            }
            lappend pins [list $port $kind $iterm]
        }
    }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set rows {}
set failures {}
set counts {}
foreach entry $pins {
    lassign $entry port kind iterm
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [timing_pin $iterm] slew_max]
    if {![string is double -strict $slew]} { error "clock_slews: no slew at $name" }
    dict incr counts $kind
    lappend rows [list $slew $port $kind $name [[[$iterm getInst] getMaster] getName]]
    if {$slew > $max_slew} {
        lappend failures [format "%s %s %.3f ns, limit %.3f ns" $kind $name $slew $max_slew]
    } elseif {$typical && $kind in {sink {gate output}} && $slew > $typical_slew} {
        lappend failures [format "%s %s %.3f ns, limit %.3f ns at %s" $kind $name $slew $typical_slew $corner]
    }
}
if {![dict exists $counts sink] || ![dict exists $counts {gate output}]} {
    error "clock_slews: no sink or no gate on the trees"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [lsort -real -decreasing -index 0 $rows]
set lines [list [format "Clock slews of %s at %s, %s, extracted parasitics, %d pins" \
    $flow::block $stage $corner [llength $rows]] ""]
lappend lines "Worst pins"
foreach row [lrange $rows 0 9] {
    lappend lines [format "  %-13s %-5s %7.3f ns  %-60s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0] [lindex $row 3] [lindex $row 4]]
}
lappend lines "" "Gate outputs"
foreach row [lsort -index 3 [lsearch -all -inline -index 2 $rows {gate output}]] {
    lappend lines [format "  %-60s %-28s %7.3f ns" [lindex $row 3] [lindex $row 4] [lindex $row 0]]
}
lappend lines ""
foreach kind [lsort [dict keys $counts]] {
    set worst [lindex [lsearch -inline -index 2 $rows $kind] 0]
    lappend lines [format "%-13s %5d pins, worst %.3f ns" $kind [dict get $counts $kind] $worst]
}
foreach failure $failures { lappend lines "FAIL $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines [format "%s clock slews at %s: %d pins, worst %.3f ns, %d over" $verdict $corner \
    [llength $rows] [lindex $rows 0 0] [llength $failures]]

set text [join $lines \n]
puts $text
if {[info exists ::env(FLOW_REPORT)]} {
    set out [open $::env(FLOW_REPORT) w]
    puts $out $text
    close $out
}
if {[llength $failures]} { exit 1 }
