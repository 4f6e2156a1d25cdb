# ============================================================================
# check_top_floorplan.tcl : top-level macros, keep-outs, pins and scan
# ============================================================================
# FLOW_STAGE names the database of sooke_fgd: the floorplan stage is held to
# the start utilization, a placed stage to its scan chains, and both to the
# rest. FLOW_FAULT swaps one target for a wrong one (pin_side, channel,
# utilization, scan_chains), so that the check is seen to fail.

source flow/sooke_fgd/setup.tcl
flow::open_stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]
set placed [expr {[scan $::env(FLOW_STAGE) %d] >= 3}]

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

set pin_sides {
    south {afe_*}
    west  {h* scan_* test_mode}
    north {pkt_* core_clk core_rst_n}
}
set max_channel_um  $flow::partition_channel
set utilization     {44.0 46.0}
set top_chains      {8 9 10 11}

switch -- $fault {
    "" {}
    pin_side    { dict set pin_sides north {afe_*}
                  dict unset pin_sides south }
    channel     { set max_channel_um 20.0 }
    utilization { set utilization {40.0 42.0} }
    scan_chains { set top_chains {7 8 9 10 11} }
    default     { error "unknown fault $fault" }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set groups {}
for {set g 0} {$g < 4} {incr g} {
    set inst [$block findInst u_group$g]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $flow::partition_master} {
        error "u_group$g is not a placed $flow::partition_master"
    }
    lappend groups $inst
}

set turned [lmap inst $groups { if {[$inst getOrient] eq "R0"} continue; list [$inst getName] [$inst getOrient] }]
verdict partition_orientation [expr {[llength $turned] == 0}] "[llength $turned] of 4 not in R0 $turned"

# One row, west to east by name, below every SRAM and with only the port
# strip and the halo between it and the core's south edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [[[lindex $groups 0] getBBox] yMin]
set south_gap [expr {$row_y - [$core yMin]}]
set south_limit [expr {int(($flow::port_strip_um + $flow::partition_halo_um) * $dbu) + $row_height}]
set in_row 1
set channels {}
foreach west [lrange $groups 0 end-1] east [lrange $groups 1 end] {
    set a [$west getBBox]
    set b [$east getBBox]
    if {[$a yMin] != $row_y || [$b yMin] != $row_y} { set in_row 0 }
    lappend channels [expr {[$b xMin] - [$a xMax]}]
}
verdict partition_row [expr {$in_row && $south_gap <= $south_limit}] \
    [format "u_group0 to u_group3 at y = %.2f um, %.2f um above the core edge, limit %.2f um" \
        [um $row_y] [um $south_gap] [um $south_limit]]

set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
verdict partition_channels [expr {$narrowest > 0 && $widest <= $max_channel_um * $dbu}] \
    "channels [lmap gap $channels { format %.2f [um $gap] }] um, limit $max_channel_um um"

# ----------------------------------------------------------------------------
# SRAM banks
# ----------------------------------------------------------------------------

set banks {}
for {set m 0} {$m < 6} {incr m} {
    set inst [$block findInst u_fir.u_bank$m.u_sram.u_macro]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $flow::sram_master} {
        error "bank $m has no $flow::sram_master"
    }
    lappend banks $inst
}

# Column c holds bank 2c in the north row and bank 2c + 1 in the south row
set north_y [[[lindex $banks 0] getBBox] yMin]
set south_y [[[lindex $banks 1] getBBox] yMin]
set faults {}
foreach inst $banks m {0 1 2 3 4 5} {
    set box [$inst getBBox]
    set wanted [expr {$m % 2 == 0 ? "R0" : "MX"}]
    set bank_y [expr {$m % 2 == 0 ? $north_y : $south_y}]
    if {[$inst getOrient] ne $wanted} { lappend faults "bank $m [$inst getOrient]" }
    if {[$box yMin] != $bank_y} { lappend faults "bank $m off its row" }
    if {$m % 2 == 1 && [$box xMin] != [[[lindex $banks [expr {$m - 1}]] getBBox] xMin]} {
        lappend faults "bank $m not below bank [expr {$m - 1}]"
    }
    if {$m >= 2 && [$box xMin] <= [[[lindex $banks [expr {$m - 2}]] getBBox] xMax]} {
        lappend faults "bank $m not east of bank [expr {$m - 2}]"
    }
}
set lowest_bank [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set highest_group [tcl::mathfunc::max {*}[lmap inst $groups { [$inst getBBox] yMax }]]
if {$north_y <= $south_y} { lappend faults "north row not above the south row" }
if {$lowest_bank <= $highest_group} { lappend faults "SRAMs not above the partitions" }
verdict sram_rows [expr {[llength $faults] == 0}] \
    [format "banks 0, 2, 4 at y = %.2f um, banks 1, 3, 5 at y = %.2f um %s" [um $north_y] [um $south_y] [join $faults {, }]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

proc bloated {inst margin_um} {
    set box [$inst getBBox]
    set margin [expr {int($margin_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set keepouts {}
foreach inst $groups { lappend keepouts partition_halo [$inst getName] [bloated $inst $flow::partition_halo_um] }
foreach inst $banks  { lappend keepouts sram_halo [$inst getName] [bloated $inst $flow::sram_halo_um] }
foreach inst [lrange $banks 0 2] {
    lassign [bloated $inst $flow::sram_halo_um] x0 y0 x1 y1
    set top [[$inst getBBox] yMax]
    lappend keepouts tie_strip [$inst getName] [list $x0 $top $x1 [expr {$top + int($flow::tie_strip_um * $dbu)}]]
}

set cells [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set inst
}]
set inside [dict create partition_halo {} sram_halo {} tie_strip {}]
foreach {kind owner box} $keepouts {
    lassign $box x0 y0 x1 y1
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            dict lappend inside $kind "[$cell getName] by $owner"
        }
    }
}
dict for {kind found} $inside {
    verdict $kind [expr {[llength $found] == 0}] "[llength $found] of [llength $cells] cells inside [lrange $found 0 2]"
}

# ----------------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------------

# Taps count. The free area is the core less the partitions with their
# halos, the plain channels and the SRAMs with their halos, as the
# specification defines it; the rows are given beside it.
proc union_area {boxes clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {max($cx0, min($cx1, $x0))}] [expr {max($cx0, min($cx1, $x1))}]
        lappend ys [expr {max($cy0, min($cy1, $y0))}] [expr {max($cy0, min($cy1, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

if {!$placed} {
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
    }
    set boxes [lmap {kind owner box} $keepouts { if {$kind eq "tie_strip"} continue; set box }]
    set halo [expr {int($flow::partition_halo_um * $dbu)}]
    foreach west [lrange $groups 0 end-1] east [lrange $groups 1 end] {
        lappend boxes [list [[$west getBBox] xMax] [expr {[[$west getBBox] yMin] - $halo}] \
                            [[$east getBBox] xMin] [expr {[[$east getBBox] yMax] + $halo}]]
    }
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set free [expr {[um [um [expr {double([$core dx]) * [$core dy] - [union_area $boxes $core_box]}]]]}]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set percent [expr {100.0 * $area / $free}]
    lassign $utilization low high
    verdict start_utilization [expr {$percent >= $low && $percent <= $high}] \
        [format "%.0f um2 of cells over %.0f um2 of free area, %.1f%% (%.1f%% of %.0f um2 of rows), target %.0f to %.0f%%" \
            $area $free $percent [expr {100.0 * $area / $rows}] $rows $low $high]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set best ""
    foreach {edge gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $edge; set least $gap }
    }
    return $best
}

set supply [list $flow::power_net $flow::ground_net]
set misplaced {}
set unlisted {}
set total 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $supply} continue
    incr total
    set wanted ""
    dict for {edge patterns} $pin_sides {
        if {$wanted eq "" && [flow::matches_any $name $patterns]} { set wanted $edge }
    }
    if {$wanted eq ""} { lappend unlisted $name; continue }
    if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
    set edge [pin_edge $bterm $die]
    if {$edge ne $wanted} { lappend misplaced "$name on $edge" }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unlisted] == 0}] \
    "$total pins, [llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $unlisted] without a side [lrange $unlisted 0 2]"

# ----------------------------------------------------------------------------
# Routing layers against the sign-off limits
# ----------------------------------------------------------------------------

set file [open signoff/sooke_fgd.limits.toml]
set limits [read $file]
close $file
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer]
    || ![regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply]} {
    error "signoff/sooke_fgd.limits.toml holds no routing layers"
}

set top_layer [lindex $flow::signal_layers end]
verdict routing_layers [expr {$top_layer eq $limit_layer}] "signals up to $top_layer, limit $limit_layer"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getName] in $supply} {
                lappend supply_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $limit_layer [lrange [lsort -unique $high] 0 4]"

# The supply pins come with the grid, after the floorplan stage
set supply_layers [lsort -unique $supply_layers]
if {$placed} {
    verdict supply_pins [expr {$supply_layers eq [list $limit_supply]}] \
        "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], limit $limit_supply"
}

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Each chain is walked back from scan_out[k], through repair buffers, to
# the port it must start at
if {$placed} {
    set flops [flow::scan_flops]
    set walked 0
    set chain_faults {}
    foreach k $top_chains {
        set out_port [$block findBTerm "scan_out\[$k\]"]
        set net [expr {$out_port eq "NULL" ? "NULL" : [$out_port getNet]}]
        if {$net eq "NULL"} { lappend chain_faults "chain $k has no scan_out"; continue }
        set length 0
        set start ""
        while {$length <= [llength $flops]} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                set start [lmap bterm [$net getBTerms] { $bterm getName }]
                break
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SCD] ne "NULL"} {
                incr length
                set net [[$inst findITerm SCD] getNet]
            } elseif {![$master isSequential] && ![$master isBlock]} {
                set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
                if {[llength $inputs] != 1} { lappend chain_faults "chain $k passes [$inst getName]"; break }
                set net [[lindex $inputs 0] getNet]
            } else {
                lappend chain_faults "chain $k reaches [$inst getName]"
                break
            }
            if {$net eq "NULL"} { lappend chain_faults "chain $k is open"; break }
        }
        if {"scan_in\[$k\]" ni $start} { lappend chain_faults "chain $k starts at [expr {$start eq "" ? "no port" : $start}]" }
        incr walked $length
        puts "chain $k: $length flops from $start"
    }
    verdict scan_chains [expr {[llength $chain_faults] == 0 && $walked == [llength $flops]}] \
        "chains $top_chains hold $walked of [llength $flops] top scan flops [join $chain_faults {; }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_top_floorplan: $::env(FLOW_STAGE), $passed passed, $failed failed"
if {$failed} { exit 1 }
