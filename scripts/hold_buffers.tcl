# ============================================================================
# hold_buffers.tcl : hold buffers as a share of standard-cell area
# ============================================================================
# FLOW_BLOCK names the block and FLOW_STAGE the database. FLOW_FAULT=limit
# holds the share to 0.1% instead of 8%, so that the check is seen to fail.

source flow/$::env(FLOW_BLOCK)/setup.tcl
flow::open_stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]

set limit_pct 8.0
switch -- $fault {
    ""      {}
    limit   { set limit_pct 0.1 }
    default { error "unknown fault $fault" }
}

# ----------------------------------------------------------------------------
# Buffers inserted by the hold repair
# ----------------------------------------------------------------------------

# Hold repair names each buffer hold<n> whatever its master, and later
# sizing keeps the name, so the name alone identifies them. Taps, decaps,
# diodes and fill are left out of the area, since the finished partition
# holds far more decaps than the placed top.
set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set masters {}
set hold_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]
        || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER}
        || [regexp {__(decap|fill|diode|tapvpwrvgnd)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
        dict incr masters [$master getName]
        lappend hold_insts $inst
    }
}
if {!$cells} { error "$flow::block $::env(FLOW_STAGE) holds no standard cells" }

# ----------------------------------------------------------------------------
# Count from the logs of the stages that repair hold
# ----------------------------------------------------------------------------

# The logs must show the repair, and a later stage may remove some of its
# buffers. The placement stage's repair can add them too (one in run
# sooke_fgd_30).
set inserted 0
set repairs 0
foreach log [lsort [glob -nocomplain $flow::build/logs/3_place.log $flow::build/logs/4_cts.log \
        $flow::build/logs/5_route.log $flow::build/logs/5_eco.log]] {
    if {[scan [file tail $log] %d] > [scan $::env(FLOW_STAGE) %d]} continue
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
            incr inserted $count
            incr repairs
        } elseif {[regexp {No hold violations found} $line]} {
            incr repairs
        }
    }
    close $file
}
if {!$repairs} { error "no hold repair found in the logs of $flow::block up to $::env(FLOW_STAGE)" }
# The route stage of run 32 left one more cell named hold<n> than its log
# reports. Every such cell counts, so the share is never below the logs'.
if {$holds > $inserted} {
    puts "hold_buffers: $holds cells named hold<n> against $inserted reported by the logs, all counted"
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s %s, %d of %d cells, %.1f of %.1f um2 (%d inserted by %d repairs)" \
    $flow::block $::env(FLOW_STAGE) $holds $cells $hold_area $cell_area $inserted $repairs]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "hold_buffers:   %-34s %5d" $name $count]
}
# Where they stand: by the unit of the registers that a chain of them
# feeds, and at the top by band
set south_middle ""
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne "MX" || ![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne [expr {[info exists flow::sram_master] ? $flow::sram_master : ""}]} continue
    set box [$inst getBBox]
    set south_middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set places {}
foreach inst $hold_insts {
    set units {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^hold[0-9]+$} [$load getName]]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string first . [$load getName]] > 0} {
                dict set units [lindex [split [$load getName] .] 0] 1
            } else {
                dict set units "unnamed logic" 1
            }
        }
        if {[llength [$net getBTerms]]} { dict set units ports 1 }
    }
    set unit [join [lsort [dict keys $units]] " and "]
    if {$south_middle ne ""} {
        set y [lindex [$inst getLocation] 1]
        append unit [expr {$y < $south_middle ? ", partition band" : ", FIR band"}]
    }
    dict incr places $unit
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $places] {
    puts [format "hold_buffers:   %-44s %5d" $unit $count]
}

if {$share > $limit_pct} {
    puts [format "FAIL hold_buffers: %.3f%% of standard-cell area, limit %.1f%%" $share $limit_pct]
    exit 1
}
puts [format "PASS hold_buffers: %.3f%% of standard-cell area, limit %.1f%%" $share $limit_pct]
