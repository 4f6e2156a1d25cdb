# ============================================================================
# clock.tcl : sooke_fgd clock trunk, partition H-tree and leaf trees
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
set core_top   [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Partition clock pins, west to east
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

# East end column beside the SRAM rows, and the partition band below them
set sram_east  0
set sram_south Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow::sram_master} continue
    set box [$inst getBBox]
    set sram_east  [expr {max($sram_east, [$box xMax] / double($dbu))}]
    set sram_south [expr {min($sram_south, [$box yMin] / double($dbu))}]
}
set column_x [expr {($sram_east + $flow::sram_halo_um + $core_right) / 2}]
set band_y   [expr {($partition_top + $flow::partition_halo_um + $sram_south - $flow::sram_halo_um) / 2}]

# The H-tree's centre is the mean of the four pins, so that its arms match
set centre_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0] \
    + [lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 4}]
set west_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2}]
set east_x [expr {([lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 2}]

puts [format "clock: column at x = %.1f um, band at y = %.1f um, H-tree centre at x = %.1f um" \
    $column_x $band_y $centre_x]

# ----------------------------------------------------------------------------
# Placed buffers
# ----------------------------------------------------------------------------

# A buffer at a place, fixed once legal and left alone by repair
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

# Buffers at even steps along a path of points, none more than a trunk step
# apart; returns the last net
proc flow::clock_line {prefix points input_net} {
    set net $input_net
    set index 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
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
# Trunk: northeast corner, east column, partition band to the centre
# ----------------------------------------------------------------------------

# The sinks leave the port's net first, so the trunk reaches them only
# through the H-tree and the leaf branch.
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
foreach iterm $sinks { $iterm disconnect }

set top_y [expr {$core_top - $flow::trunk_step_um / 8}]
set trunk_net [flow::clock_line clock_trunk [list $pin_x $core_top $column_x $top_y \
    $column_x $band_y $centre_x $band_y] $clock_net]

# ----------------------------------------------------------------------------
# H-tree: two arms, one leaf above each partition clock pin
# ----------------------------------------------------------------------------

set west_net [flow::clock_line clock_west [list $centre_x $band_y $west_x $band_y] $trunk_net]
set east_net [flow::clock_line clock_east [list $centre_x $band_y $east_x $band_y] $trunk_net]

set index 0
foreach entry $partition_pins {
    lassign $entry x iterm
    set arm    [expr {$index < 2 ? $west_net : $east_net}]
    set arm_x  [expr {$index < 2 ? $west_x : $east_x}]
    set leaf [flow::clock_line clock_group$index [list $arm_x $band_y $x $band_y] $arm]
    $iterm connect $leaf
    incr index
}

# ----------------------------------------------------------------------------
# Leaf branch: SRAM taps and the top's registers
# ----------------------------------------------------------------------------

set leaf_root [flow::clock_buffer clock_leaves $centre_x [expr {$band_y + 5.44}] $trunk_net]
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

# The gated nets and hclk get their trees first. The leaf net's tree is then
# built alone, so that the tree builder balances it against the time behind
# each gate, which it skips for nets of the same call.
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend gated_nets [[$gated getNet] getName] }
}
set fabric_net [[[$block findBTerm hclk] getNet] getName]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $gated_nets [list $fabric_net]] \
    -root_buf $flow::tree_root -buf_list $flow::tree_buffers -max_skew $flow::tree_max_skew
clock_tree_synthesis -clk_nets [list [$leaf_net getName]] \
    -root_buf $flow::tree_root -buf_list $flow::tree_buffers -max_skew $flow::tree_max_skew

flow::constrain_behind_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the two levels
# ----------------------------------------------------------------------------

# The partitions' flops follow their pins by the partition's own insertion.
# Buffers at the H-tree's root or at the leaf root take up the difference,
# one at a time, until it is under half a buffer's delay.
proc flow::delay_stage {name iterms x y} {
    set inst [flow::clock_buffer $name $x $y [[lindex $iterms 0] getNet]]
    set output [[$inst findITerm X] getNet]
    foreach iterm $iterms {
        set load [$iterm getInst]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch 1
    }
    return $inst
}

lassign [flow::clock_arrivals 1] top_mean group_mean
set arms [list [[$block findInst clock_west_0] findITerm A] [[$block findInst clock_east_0] findITerm A]]
set leaf_input [list [$leaf_root findITerm A]]
set stage 0.0
for {set index 0} {$index < 16} {incr index} {
    set offset [expr {$top_mean - $group_mean}]
    if {$index > 0 && abs($offset) < $stage / 2} break
    set loads [expr {$offset > 0 ? $arms : $leaf_input}]
    set_dont_touch [flow::delay_stage clock_delay_$index $loads $centre_x [expr {$band_y - 5.44}]]
    estimate_parasitics -placement
    lassign [flow::clock_arrivals] top_next group_next
    set stage [expr {abs(($top_next - $group_next) - $offset)}]
    set top_mean $top_next
    set group_mean $group_next
}
puts [format "clock: %d delay buffers, %.3f ns each, offset %.3f ns" $index $stage [expr {$top_mean - $group_mean}]]

detailed_placement
estimate_parasitics -placement
flow::clock_arrivals 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $flow::hold_margin
detailed_placement

estimate_parasitics -placement
flow::save_stage 4_cts
flow::report_stage 4_cts
flow::clock_arrivals 1
report_clock_skew -include_internal_latency > $flow::build/reports/4_cts.clock.rpt
report_clock_latency -include_internal_latency >> $flow::build/reports/4_cts.clock.rpt

flow::check_legal
flow::write_netlist 4_cts
