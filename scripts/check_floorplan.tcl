# ============================================================================
# check_floorplan.tcl : placed design held to its floorplan and scan targets
# ============================================================================
# FLOW_BLOCK names the block and FLOW_STAGE the database. FLOW_FAULT swaps
# one target for a wrong one (pin_side, utilization, layer, scan_chains), so
# that the check is seen to fail.

source flow/$::env(FLOW_BLOCK)/setup.tcl
flow::open_stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Targets, and the deliberately wrong one
# ----------------------------------------------------------------------------

set pin_sides        $flow::pin_sides
set max_utilization  $flow::max_utilization
set top_layer        [lindex $flow::signal_layers end]
set scan_chains      $flow::scan_chains

switch -- $fault {
    "" {}
    pin_side    { dict set pin_sides north [dict get $flow::pin_sides south]
                  dict unset pin_sides south }
    utilization { set max_utilization 0.30 }
    layer       { set top_layer met3 }
    scan_chains { incr scan_chains }
    default     { error "unknown fault $fault" }
}

# ----------------------------------------------------------------------------
# Routing layers against the sign-off limits
# ----------------------------------------------------------------------------

set limits [read [set file [open signoff/$flow::block.limits.toml]]]
close $file
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply
verdict routing_layers [expr {$top_layer eq $limit_layer}] \
    "signals up to $top_layer, limit $limit_layer"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
verdict pin_layers [expr {[llength $high] == 0}] \
    "[llength $high] pins above $top_layer [lrange [lsort -unique $high] 0 4]"

set supply_layers {}
foreach name [list $flow::power_net $flow::ground_net] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend supply_layers none; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $limit_supply]}] \
    "supply pins on $supply_layers, limit $limit_supply"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

lassign [flow::utilization] count area percent
verdict utilization [expr {$percent <= 100.0 * $max_utilization}] \
    [format "%.1f%% of the core, limit %.0f%%" $percent [expr {100.0 * $max_utilization}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm die} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set best ""
    foreach {edge gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $edge; set least $gap }
    }
    return [list $best $x $y]
}

set misplaced {}
set unlisted {}
set supply [list $flow::power_net $flow::ground_net]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $supply} continue
    set wanted ""
    dict for {edge side} $pin_sides {
        if {[flow::matches_any $name [lindex $side 1]]} { set wanted $edge; set span [lindex $side 0] }
    }
    if {$wanted eq ""} { lappend unlisted $name; continue }
    lassign [pin_edge $bterm $die] edge x y
    set along [expr {$edge in {north south} ? ($x - [$die xMin]) / double([$die dx])
                                           : ($y - [$die yMin]) / double([$die dy])}]
    if {$edge ne $wanted || $along < [lindex $span 0] - 0.01 || $along > [lindex $span 1] + 0.01} {
        lappend misplaced "$name on $edge at [format %.2f $along]"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unlisted] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $unlisted] without a side [lrange $unlisted 0 2]"

# Buses placed in bit order along their edge
foreach pattern $flow::ordered_buses {
    set names [lsort -command flow::by_bit [lmap bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]]
    set last -1
    set ordered 1
    foreach name $names {
        lassign [pin_edge [$block findBTerm $name] $die] edge x y
        set place [expr {$edge in {north south} ? $x : $y}]
        if {$place <= $last} { set ordered 0 }
        set last $place
    }
    verdict pin_order [expr {$ordered && [llength $names] > 0}] "[llength $names] pins of $pattern, [expr {$ordered ? "in" : "out of"}] bit order"
}

# ----------------------------------------------------------------------------
# Macros: orientation, halos and channels
# ----------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
verdict macro_count [expr {[llength $macros] == $flow::macro_count}] \
    "[llength $macros] macros, plan $flow::macro_count"

set turned {}
foreach inst $macros {
    set name [$inst getName]
    set allowed R0
    dict for {pattern orients} $flow::macro_orients {
        if {[string match $pattern $name]} { set allowed $orients }
    }
    if {[$inst getOrient] ni $allowed} { lappend turned "$name [$inst getOrient]" }
}
if {[llength $macros]} {
    verdict macro_orientation [expr {[llength $turned] == 0}] "[llength $turned] turned [lrange $turned 0 2]"
}

set halo [expr {int($flow::macro_halo_um * $dbu)}]
set inside {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            lappend inside "[$cell getName] by [$inst getName]"
        }
    }
}
if {[llength $macros]} {
    verdict macro_halos [expr {[llength $inside] == 0}] "[llength $inside] cells inside halos [lrange $inside 0 2]"
}

set narrow {}
set channel [expr {int($flow::channel_um * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {max($dx, $dy)}]
        if {$gap < $channel} {
            lappend narrow "[$first getName] [$second getName] [format %.1f [um $gap]] um"
        }
    }
}
if {[llength $macros] > 1} {
    verdict macro_channels [expr {[llength $narrow] == 0}] "[llength $narrow] channels under $flow::channel_um um [lrange $narrow 0 1]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set flops [flow::scan_flops]
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master getType] eq "CORE"
        && ![string match *clkp* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
verdict full_scan [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set walked 0
set chains 0
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} break
            lappend chain_faults "chain $index starts at no scan_in"
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            # Repair buffers on the chain are passed through
            set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
            set net [$input getNet]
            continue
        }
        if {$last eq ""} { set last [$inst getName] }
        incr length
        set net [[$inst findITerm SCD] getNet]
        if {$length > [llength $flops]} { lappend chain_faults "chain $index loops"; break }
    }
    incr walked $length
    if {[flow::matches_any $last $flow::sync_first]} {
        lappend chain_faults "chain $index ends on $last"
    }
    puts "chain $index: $length flops, last $last"
}
verdict scan_chains [expr {$chains == $scan_chains && $walked == [llength $flops] && [llength $chain_faults] == 0}] \
    "$chains chains, plan $scan_chains; $walked of [llength $flops] flops on them [join $chain_faults {; }]"

set enable_tree 0
set widest 0
set pending [list [[$block findBTerm $flow::scan_enable] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            incr enable_tree
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$enable_tree > 0 && $widest <= $flow::scan_enable_fanout}] \
    "$enable_tree buffers, widest net $widest loads, limit $flow::scan_enable_fanout"

# ----------------------------------------------------------------------------
# Registers held at an edge
# ----------------------------------------------------------------------------

set far {}
set band [expr {int($flow::dac_band_um * $dbu)}]
foreach inst [flow::port_registers [lmap bterm [$block getBTerms] {
            if {![string match dac_code* [$bterm getName]]} continue
            $bterm getName }]] {
    if {[[$inst getBBox] yMax] > [$core yMin] + $band} { lappend far [$inst getName] }
}
verdict dac_registers [expr {[llength $far] == 0}] "[llength $far] DAC registers beyond $flow::dac_band_um um of the south edge"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
