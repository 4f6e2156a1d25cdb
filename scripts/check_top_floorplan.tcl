# ============================================================================
# check_top_floorplan.tcl : top-level macros, keep-outs, pins and scan
# ============================================================================
# FLOW_STAGE names the database of sooke_fgd: the floorplan stage is held to
# the start utilization, a placed stage to its scan chains, its SRAM
# channels and its banks' sides, and both to the rest. The SRAM rows are
# told apart by height (the lowest is the south row), since with one band
# both face the same way; flow::arrangement says which arrangement the
# layout must have.
#
# FLOW_FAULT makes the check fail on purpose. Some faults swap a target
# for a wrong one (pin_side, channel, utilization, scan_chains). The others
# change the opened layout in memory, which is never saved, so that a rule
# is seen to fail on a layout that breaks it:
#   orientation   bank 1 of the south row turned (R0 to MX, or MX to R0)
#   bank_swap     banks 0 and 1 trade places, so that bank 0 is south
#   strip_height  the north row raised by one cell row (one band)
#   gap_cell      a cell moved into the north row's west gap (one band),
#                 or the south row's west gap (rows)
#   column_cell   a cell moved into the south row's east end column (one
#                 band), or the north row's east end column (rows)
#   strip_cell    a bank 0 flop moved from the strip into the band (one band)
#   band_cell     a bank 1 flop moved from the band into the strip (one band)
#   tie_cell      a cell moved above bank 4, into the tie-off strip
#   cell_growth   400 buf_16 cells added to the netlist
#   die_area      the die raised by one cell row
# The cell faults need a placed stage.

source flow/sooke_fgd/setup.tcl
flow::open_stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]
set placed [expr {[scan $::env(FLOW_STAGE) %d] >= 3}]
set one_band [expr {$flow::arrangement eq "one_band"}]
puts "check_top_floorplan: $::env(FLOW_STAGE), arrangement $flow::arrangement"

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
set top_chains      {8 9 10 11}

# The specification starts the top's cells at 45% of the free area, judged
# to the nearest percent, in either arrangement
set start_target    45

set layout_faults {orientation bank_swap strip_height gap_cell column_cell strip_cell band_cell
                   tie_cell cell_growth die_area}
switch -- $fault {
    "" {}
    pin_side    { dict set pin_sides north {afe_*}
                  dict unset pin_sides south }
    channel     { set max_channel_um 20.0 }
    utilization { set start_target 41 }
    scan_chains { set top_chains {7 8 9 10 11} }
    default     { if {$fault ni $layout_faults} { error "unknown fault $fault" } }
}
if {$fault in {gap_cell column_cell strip_cell band_cell tie_cell} && !$placed} {
    error "fault $fault needs a placed stage"
}
if {$fault in {strip_height strip_cell band_cell} && !$one_band} {
    error "fault $fault needs the one_band arrangement"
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
set core [$block getCoreArea]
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
# SRAM banks, and the layout faults
# ----------------------------------------------------------------------------

set banks {}
for {set m 0} {$m < 6} {incr m} {
    set inst [$block findInst u_fir.u_bank$m.u_sram.u_macro]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $flow::sram_master} {
        error "bank $m has no $flow::sram_master"
    }
    lappend banks $inst
}

# The SRAM rows by height, each west to east: {y {inst ...} y {inst ...}},
# lowest first
proc sram_rows {banks} {
    set rows {}
    foreach inst $banks { dict lappend rows [[$inst getBBox] yMin] $inst }
    set sorted {}
    foreach y [lsort -integer [dict keys $rows]] {
        lappend sorted $y [lsort -command by_west [dict get $rows $y]]
    }
    return $sorted
}
proc by_west {a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }

# Lower left of an instance's box to x, y in database units, whatever its
# orientation and status
proc move_to {inst x y} {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} { $inst setPlacementStatus PLACED }
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + $x - [$box xMin]}] [expr {$ly + $y - [$box yMin]}]
    }
    if {$status ne "PLACED"} { $inst setPlacementStatus $status }
}

# First placed standard cell whose name matches, a flop if asked
proc pick_cell {pattern {flop 0}} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getName] eq $flow::tap_master} continue
        if {[$inst getPlacementStatus] ne "PLACED" || ![string match $pattern [$inst getName]]} continue
        if {$flop && [$master findMTerm SCD] eq "NULL"} continue
        return $inst
    }
    error "fault: no placed cell matches $pattern"
}

# Row edge at or below y, in database units
proc row_floor {y} {
    set core [[ord::get_db_block] getCoreArea]
    set rise $::row_height
    return [expr {[$core yMin] + (($y - [$core yMin]) / $rise) * $rise}]
}

proc fault_move {inst x y what} {
    set box [$inst getBBox]
    set from [format "(%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]]
    set x [expr {$x - [$box dx] / 2}]
    move_to $inst $x [row_floor $y]
    set box [$inst getBBox]
    puts [format "fault %s: %s moved from %s to (%.2f, %.2f) um, %s" $::fault [$inst getName] $from \
        [um [$box xMin]] [um [$box yMin]] $what]
}

if {$fault in $layout_faults} {
    lassign [sram_rows $banks] south_y south_row north_y north_row
    set sram_halo [expr {int(round($flow::sram_halo_um * $dbu))}]
    set sram_height [[[lindex $banks 0] getMaster] getHeight]
    set south_top [expr {$south_y + $sram_height}]
    set north_top [expr {$north_y + $sram_height}]
    set band_low [expr {[tcl::mathfunc::max {*}[lmap inst $groups { [$inst getBBox] yMax }]] \
        + int(round($flow::partition_halo_um * $dbu))}]
    set band_high [expr {$south_y - $sram_halo}]
    set strip_low [expr {$south_top + $sram_halo}]
    set strip_high [expr {$north_y - $sram_halo}]
    set west_gap_x [expr {([[[lindex $north_row 0] getBBox] xMax] + [[[lindex $north_row 1] getBBox] xMin]) / 2}]
    set east_end_x [expr {([[[lindex $north_row end] getBBox] xMax] + $sram_halo + [$core xMax]) / 2}]
    switch -- $fault {
        orientation {
            set inst [lindex $banks 1]
            set box [$inst getBBox]
            lassign [list [$box xMin] [$box yMin]] x y
            set turned [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
            set was [$inst getOrient]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $turned
            $inst setPlacementStatus $status
            move_to $inst $x $y
            puts "fault orientation: bank 1 turned from $was to [$inst getOrient] in place"
        }
        bank_swap {
            lassign [lmap inst [lrange $banks 0 1] { set box [$inst getBBox]; list [$box xMin] [$box yMin] }] at0 at1
            move_to [lindex $banks 0] {*}$at1
            move_to [lindex $banks 1] {*}$at0
            puts [format "fault bank_swap: bank 0 to y = %.2f um, bank 1 to y = %.2f um" \
                [um [[[lindex $banks 0] getBBox] yMin]] [um [[[lindex $banks 1] getBBox] yMin]]]
        }
        strip_height {
            foreach inst $north_row {
                set box [$inst getBBox]
                set x [$box xMin]
                set y [expr {[$box yMin] + $row_height}]
                move_to $inst $x $y
            }
            puts [format "fault strip_height: north row raised by %.2f um" [um $row_height]]
        }
        gap_cell {
            if {$one_band} {
                fault_move [pick_cell u_fir.u_lane.*] $west_gap_x [expr {$north_y + $sram_height / 2}] "the north row's west gap"
            } else {
                set x [expr {([[[lindex $south_row 0] getBBox] xMax] + [[[lindex $south_row 1] getBBox] xMin]) / 2}]
                fault_move [pick_cell u_fir.u_lane.*] $x [expr {$south_y + $sram_height / 2}] "the south row's west gap"
            }
        }
        column_cell {
            if {$one_band} {
                set x [expr {([[[lindex $south_row end] getBBox] xMax] + $sram_halo + [$core xMax]) / 2}]
                fault_move [pick_cell u_fir.u_lane.*] $x [expr {$south_y + $sram_height / 2}] "the south row's east end column"
            } else {
                fault_move [pick_cell u_fir.u_lane.*] $east_end_x [expr {$north_y + $sram_height / 2}] "the north row's east end column"
            }
        }
        strip_cell {
            set inst [pick_cell u_fir.u_bank0.* 1]
            fault_move $inst [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] [expr {($band_low + $band_high) / 2}] "into the band"
        }
        band_cell {
            set inst [pick_cell u_fir.u_bank1.* 1]
            fault_move $inst [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] [expr {($strip_low + $strip_high) / 2}] "into the strip"
        }
        tie_cell {
            set box [[lindex $north_row end] getBBox]
            fault_move [pick_cell u_fir.u_lane.*] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {$north_top + $row_height - 1}] "above the north row's east bank"
        }
        cell_growth {
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
            for {set index 0} {$index < 400} {incr index} { odb::dbInst_create $block $master FAULT_GROWTH_$index }
            puts [format "fault cell_growth: 400 %s cells, %.0f um2, added" [$master getName] \
                [expr {400 * [um [$master getWidth]] * [um [$master getHeight]]}]]
        }
        die_area {
            set die [$block getDieArea]
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]]
            puts [format "fault die_area: die raised by %.2f um" [um $row_height]]
        }
    }
}
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Two rows by height, the south one the lowest. Column c holds bank 2c in
# the north row over bank 2c + 1 in the south row, west to east.
set rows [sram_rows $banks]
set faults {}
set heights [dict keys $rows]
if {[llength $heights] != 2} { lappend faults "banks at [llength $heights] heights" }
set south_y [lindex $heights 0]
set north_y [lindex $heights end]
foreach inst $banks m {0 1 2 3 4 5} {
    set y [[$inst getBBox] yMin]
    set wanted [expr {$m % 2 == 0 ? $north_y : $south_y}]
    if {$y != $wanted} {
        lappend faults [format "bank %d at y = %.2f um, not in the %s row" $m [um $y] [expr {$m % 2 == 0 ? "north" : "south"}]]
    }
}
set columns {}
for {set c 0} {$c < 3} {incr c} {
    set north [[lindex $banks [expr {2 * $c}]] getBBox]
    set south [[lindex $banks [expr {2 * $c + 1}]] getBBox]
    lappend columns [format %.2f [um [$north xMin]]]
    if {[$south xMin] != [$north xMin]} { lappend faults "bank [expr {2 * $c + 1}] not below bank [expr {2 * $c}]" }
    if {$c > 0} {
        foreach m [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
            if {[[[lindex $banks $m] getBBox] xMin] <= [[[lindex $banks [expr {$m - 2}]] getBBox] xMax]} {
                lappend faults "bank $m not east of bank [expr {$m - 2}]"
            }
        }
    }
}
set south_row [lsort -command by_west [lmap inst $banks { expr {[[$inst getBBox] yMin] == $south_y ? $inst : [continue]} }]]
set north_row [lsort -command by_west [lmap inst $banks { expr {[[$inst getBBox] yMin] == $north_y ? $inst : [continue]} }]]
set south_top [tcl::mathfunc::max {*}[lmap inst $south_row { [$inst getBBox] yMax }]]
set north_top [tcl::mathfunc::max {*}[lmap inst $north_row { [$inst getBBox] yMax }]]
set lowest_bank [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set highest_group [tcl::mathfunc::max {*}[lmap inst $groups { [$inst getBBox] yMax }]]
if {$north_y < $south_top} { lappend faults "north row not above the south row" }
if {$lowest_bank <= $highest_group} { lappend faults "SRAMs not above the partitions" }
verdict sram_rows [expr {[llength $faults] == 0}] \
    [format "south row at y = %.2f um (banks %s), north row at y = %.2f um (banks %s), columns at x = %s um%s" \
        [um $south_y] [join [lmap inst $south_row { regsub {.*u_bank([0-9]+)\..*} [$inst getName] {\1} }] {, }] \
        [um $north_y] [join [lmap inst $north_row { regsub {.*u_bank([0-9]+)\..*} [$inst getName] {\1} }] {, }] \
        [join $columns {, }] [expr {[llength $faults] ? "; [join $faults {, }]" : ""}]]

# With one band both rows face south, port 0 of the north row onto the
# strip; with two rows the south row is mirrored to face the FIR band
set wanted_south [expr {$one_band ? "R0" : "MX"}]
set turned {}
foreach inst $banks m {0 1 2 3 4 5} {
    set wanted [expr {[[$inst getBBox] yMin] == $south_y ? $wanted_south : "R0"}]
    if {[$inst getOrient] ne $wanted} { lappend turned "bank $m [$inst getOrient], not $wanted" }
}
verdict sram_orientation [expr {[llength $turned] == 0}] \
    [format "south row %s, north row %s, wanted %s and R0%s" \
        [join [lsort -unique [lmap inst $south_row { $inst getOrient }]] /] \
        [join [lsort -unique [lmap inst $north_row { $inst getOrient }]] /] $wanted_south \
        [expr {[llength $turned] ? "; [join $turned {, }]" : ""}]]

# The strip between the rows' halos, which holds the north banks' edge
# logic, has the whole cell rows of flow::strip_um. The north row's top
# edge keeps its step, so the strip may be up to a row taller between the
# halos.
set sram_halo [expr {int(round($flow::sram_halo_um * $dbu))}]
set band_low  [expr {$highest_group + int(round($flow::partition_halo_um * $dbu))}]
set band_high [expr {$south_y - $sram_halo}]
set strip_low  [expr {$south_top + $sram_halo}]
set strip_high [expr {$north_y - $sram_halo}]
if {$one_band} {
    set strip_rows [lsort -unique [lmap row [$block getRows] {
        set box [$row getBBox]
        expr {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high ? [$box yMin] : [continue]}
    }]]
    set wanted [expr {int(round($flow::strip_um * $dbu / $row_height))}]
    verdict strip_height [expr {[llength $strip_rows] == $wanted}] \
        [format "%.2f um between the rows' halos (y = %.2f to %.2f um), %d whole cell rows (%.2f um), target %d rows (%.2f um)" \
            [um [expr {$strip_high - $strip_low}]] [um $strip_low] [um $strip_high] \
            [llength $strip_rows] [um [expr {[llength $strip_rows] * $row_height}]] $wanted $flow::strip_um]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

proc bloated {inst margin_um} {
    set box [$inst getBBox]
    set margin [expr {int($margin_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# The tie-off strip lies over the north row, from its top edge to the
# core's
set keepouts {}
foreach inst $groups { lappend keepouts partition_halo [$inst getName] [bloated $inst $flow::partition_halo_um] }
foreach inst $banks  { lappend keepouts sram_halo [$inst getName] [bloated $inst $flow::sram_halo_um] }
foreach inst $north_row {
    lassign [bloated $inst $flow::sram_halo_um] x0 y0 x1 y1
    set top [[$inst getBBox] yMax]
    lappend keepouts tie_strip [$inst getName] \
        [list $x0 $top $x1 [expr {max($top + int($flow::tie_strip_um * $dbu), [$core yMax])}]]
}

set cells [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set inst
}]
proc overlaps {inst box} {
    lassign $box x0 y0 x1 y1
    set other [$inst getBBox]
    return [expr {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1}]
}
set inside [dict create partition_halo {} sram_halo {} tie_strip {}]
foreach {kind owner box} $keepouts {
    foreach cell $cells {
        if {[overlaps $cell $box]} { dict lappend inside $kind "[$cell getName] by $owner" }
    }
}
dict for {kind found} $inside {
    verdict $kind [expr {[llength $found] == 0}] "[llength $found] of [llength $cells] cells inside [lrange $found 0 2]"
}

# ----------------------------------------------------------------------------
# SRAM channels and the banks' sides, once placed
# ----------------------------------------------------------------------------

# The gaps and end columns beside the south row, from its lower halo to its
# upper one, are routing channels, and so are those beside the north row
# from its lower halo to its top edge: with one band all of them, with two
# rows its end columns alone, since its gaps hold logic.
proc row_columns {row y0 y1 with_gaps} {
    set core [[ord::get_db_block] getCoreArea]
    set names {west_end west_gap east_gap east_end}
    set edges [list [$core xMin]]
    foreach inst $row { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    lappend edges [$core xMax]
    set columns {}
    set index 0
    foreach {x0 x1} $edges {
        set gap [expr {$index > 0 && $index < [llength $row]}]
        set name [expr {[llength $row] == 3 ? [lindex $names $index] : "column_$index"}]
        incr index
        if {$gap && !$with_gaps} continue
        lappend columns $name [list $x0 $y0 $x1 $y1]
    }
    return $columns
}

if {$placed} {
    set channel_boxes [list \
        south [row_columns $south_row [expr {$south_y - $sram_halo}] [expr {$south_top + $sram_halo}] 1] \
        north [row_columns $north_row [expr {$north_y - $sram_halo}] $north_top $one_band]]
    set counts {}
    set found {}
    foreach {row columns} $channel_boxes {
        set parts {}
        foreach {name box} $columns {
            set count 0
            foreach cell $cells {
                if {[overlaps $cell $box]} {
                    incr count
                    set cell_box [$cell getBBox]
                    lappend found [format "%s at (%.2f, %.2f) in the %s row's %s" [$cell getName] \
                        [um [$cell_box xMin]] [um [$cell_box yMin]] $row [string map {_ " "} $name]]
                }
            }
            lappend parts "[string map {_ " "} $name] $count"
        }
        lappend counts "$row row: [join $parts {, }]"
    }
    verdict sram_channels [expr {[llength $found] == 0}] \
        "[llength $found] of [llength $cells] cells in the SRAM rows' channels ([join $counts {; }]) [lrange $found 0 2]"

    # With one band each bank's own cells stand on its port 0 side: the
    # south row's banks in the band below it, the north row's in the strip.
    # A tie-off of port 1 stands by its pin, and port 1's pins lie on all
    # four edges of the macro, so the tie-offs are left out of both rules.
    proc port1_tie {cell} {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] eq $flow::sram_master
                    && [regexp {^(clk1|csb1|addr1)} [[$load getMTerm] getName]]} {
                    return [$load getInst]
                }
            }
        }
        return ""
    }
    if {$one_band} {
        foreach {rule banks_of side low high} [list \
            south_bank_cells {1 3 5} band $band_low $band_high \
            north_bank_cells {0 2 4} strip $strip_low $strip_high] {
            set pattern "^u_fir\\.u_bank\[[join $banks_of {}]\]\\."
            set total 0
            set away {}
            set away_masters {}
            foreach cell $cells {
                if {![regexp $pattern [$cell getName]] || [port1_tie $cell] ne ""} continue
                incr total
                set box [$cell getBBox]
                if {[$box yMin] < $low || [$box yMax] > $high} {
                    lappend away [format "%s at (%.2f, %.2f) um" [$cell getName] [um [$box xMin]] [um [$box yMin]]]
                    dict incr away_masters [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]
                }
            }
            set outside [expr {[llength $away] ? ", [llength $away] outside ([join [dict values [dict map {master count} $away_masters { list $count $master }]] {, }]): [lrange $away 0 2]" : ""}]
            verdict $rule [expr {$total > 0 && [llength $away] == 0}] \
                [format "%d of %d cells of banks %s in the %s (y = %.2f to %.2f um)%s" \
                    [expr {$total - [llength $away]}] $total [join $banks_of {, }] $side [um $low] [um $high] $outside]
        }

        # The rows above the north row's east end column are the only rows
        # by the clock pin, and must keep room for its buffer
        set corner [list [expr {[[[lindex $north_row end] getBBox] xMax] + $sram_halo}] $north_top [$core xMax] [$core yMax]]
        set corner_rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set x0 [expr {max([$box xMin], [lindex $corner 0])}]
            set x1 [expr {min([$box xMax], [lindex $corner 2])}]
            if {[$box yMin] >= [lindex $corner 1] && [$box yMax] <= [lindex $corner 3] && $x1 > $x0} {
                incr corner_rows [expr {($x1 - $x0) * [$box dy]}]
            }
        }
        set corner_cells 0
        foreach cell $cells {
            if {[overlaps $cell $corner] && [[$cell getMaster] getName] ne $flow::tap_master
                && ![string match clock_* [$cell getName]]} {
                set box [$cell getBBox]
                incr corner_cells [expr {[$box dx] * [$box dy]}]
            }
        }
        set pin_buffer [[ord::get_db] findMaster $flow::trunk_buffer]
        set needed [expr {[$pin_buffer getWidth] * [$pin_buffer getHeight]}]
        verdict corner_rows [expr {$corner_rows - $corner_cells >= 2 * $needed}] \
            [format "rows above the north row's east end column hold %.1f um2, cells %.1f um2, the clock pin buffer needs %.1f um2 (twice kept free)" \
                [expr {$corner_rows / double($dbu) / $dbu}] [expr {$corner_cells / double($dbu) / $dbu}] [expr {$needed / double($dbu) / $dbu}]]
    }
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
    set rows_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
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
    set low  [expr {$start_target - 0.5}]
    set high [expr {$start_target + 0.5}]
    verdict start_utilization [expr {$percent >= $low && $percent < $high}] \
        [format "%.0f um2 of cells over %.0f um2 of free area, %.2f%% (%.1f%% of %.0f um2 of rows), target %d%% to the nearest percent (%.1f to %.1f%%)" \
            $area $free $percent [expr {100.0 * $area / $rows_area}] $rows_area $start_target $low $high]
}

# ----------------------------------------------------------------------------
# Die area
# ----------------------------------------------------------------------------

# The goal's figure is read from the specification's limits
set file [open signoff/sooke_fgd.limits.toml]
set limits [read $file]
close $file
proc toml_goal {text figure} {
    set table ""
    set entry {}
    set found ""
    foreach line [concat [split $text \n] {{[end]}}] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[string match {\[*} $line]} {
            if {$table eq {[[goal]]} && [dict exists $entry figure] && [dict get $entry figure] eq "\"$figure\""
                && [dict exists $entry max]} {
                set found [dict get $entry max]
            }
            set table $line
            set entry {}
        } elseif {[regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            dict set entry $key [string trim $value]
        }
    }
    return $found
}
set die_goal [toml_goal $limits die_area_um2]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {![string is double -strict $die_goal]} {
    verdict die_area 0 [format "die %.2f x %.2f um, %.0f um2, no die_area_um2 goal in signoff/sooke_fgd.limits.toml" \
        [um [$die dx]] [um [$die dy]] $die_area]
} else {
    verdict die_area [expr {$die_area <= $die_goal}] \
        [format "die %.2f x %.2f um, %.0f um2, goal at most %.0f um2 (%+.0f um2)" \
            [um [$die dx]] [um [$die dy]] $die_area $die_goal [expr {$die_area - $die_goal}]]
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
