# ============================================================================
# clock.tcl : sooke_fgd clock trunk, partition tree and leaf trees
# ============================================================================

source flow/sooke_fgd/setup.tcl

set flow::corners $flow::tree_corners
flow::open_top_stage 3_place
flow::read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Geometry, by query
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set core [$block getCoreArea]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Partition clock pins, west to east, and the partition band just above them
set partition_pins {}
set partition_top 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $flow::partition_master} continue
    set box [$iterm getBBox]
    lappend partition_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set partition_pins [lsort -real -index 0 $partition_pins]
set band_y [expr {$partition_top + $flow::partition_halo_um + $flow::trunk_band_offset}]

# ----------------------------------------------------------------------------
# Placed buffers
# ----------------------------------------------------------------------------

# A buffer at a place, legal on its row, fixed and left alone by repair
proc flow::clock_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $flow::trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffers every trunk step along a line of points; returns the last net
proc flow::clock_line {prefix points input_net} {
    set net $input_net
    set index 0
    foreach {x0 y0 x1 y1} $points {
        set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
        set steps [expr {max(1, int(ceil($length / $flow::trunk_step_um)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
            set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
            set inst [flow::clock_buffer ${prefix}_$index $x $y $net]
            set net [[$inst findITerm X] getNet]
            incr index
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Trunk: northeast corner, east column, partition band to its centre
# ----------------------------------------------------------------------------

# The sinks leave the port's net first, so the trunk drives them only
# through the partition tree and the leaf branch.
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
foreach iterm $sinks { $iterm disconnect }

set trunk_x [expr {$pin_x - $flow::trunk_column_inset}]
set trunk_net [flow::clock_line clock_trunk \
    [list $pin_x $core_top $trunk_x $band_y $trunk_x $band_y $core_centre $band_y] $clock_net]

# ----------------------------------------------------------------------------
# Partition tree: two branches, one leaf above each partition clock pin
# ----------------------------------------------------------------------------

set west_mid [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2}]
set east_mid [expr {([lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 2}]
set west_net [flow::clock_line clock_west [list $core_centre $band_y $west_mid $band_y] $trunk_net]
set east_net [flow::clock_line clock_east [list $core_centre $band_y $east_mid $band_y] $trunk_net]

set index 0
foreach entry $partition_pins {
    lassign $entry x iterm
    set branch [expr {$index < 2 ? $west_net : $east_net}]
    set mid    [expr {$index < 2 ? $west_mid : $east_mid}]
    set leaf [flow::clock_line clock_group$index [list $mid $band_y $x $band_y] $branch]
    $iterm connect $leaf
    incr index
}

# ----------------------------------------------------------------------------
# Leaf branch: SRAM taps and the top's registers
# ----------------------------------------------------------------------------

set leaf_root [flow::clock_buffer clock_leaves $core_centre [expr {$band_y + $flow::trunk_step_um / 4}] $trunk_net]
set leaf_net [[$leaf_root findITerm X] getNet]
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $flow::partition_master} continue
    $iterm connect $leaf_net
}

# Legal places for the placed buffers, which then stay
detailed_placement
set placed {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend placed [$inst getName]
    }
}
set_dont_touch $placed
puts "clock: [llength $placed] placed trunk and tree buffers"

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Nets behind clock gates get a tree only when they are named too
set tree_nets [list [$leaf_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend tree_nets [[$gated getNet] getName] }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $flow::tree_root -buf_list $flow::tree_buffers -max_skew $flow::tree_max_skew

flow::constrain_behind_tree
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $flow::hold_margin
detailed_placement

estimate_parasitics -placement
flow::save_stage 4_cts
flow::report_stage 4_cts
report_clock_skew > $flow::build/reports/4_cts.clock.rpt
report_clock_latency -include_internal_latency >> $flow::build/reports/4_cts.clock.rpt

flow::check_legal
flow::write_netlist 4_cts
