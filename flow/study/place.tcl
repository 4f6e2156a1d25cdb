# ============================================================================
# place.tcl : sooke_fgd placement and trial route by study arrangement
# ============================================================================

source flow/sooke_fgd/setup.tcl

flow::open_top_stage 2_pdn
flow::read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition band, by query of the placed macros
# ----------------------------------------------------------------------------

# The SRAM rows are told apart by height, since both may face south
set partitions {}
set south_y Inf
set north_y -Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq $flow::partition_master} {
        lappend partitions [$inst getName]
        set partition_top [expr {[$box yMax] / double($dbu)}]
    } else {
        set south_y [expr {min($south_y, [$box yMin] / double($dbu))}]
        set north_y [expr {max($north_y, [$box yMin] / double($dbu))}]
    }
}
set partitions [lsort -dictionary $partitions]

proc flow::sram_row {y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow::sram_master} continue
        if {abs([[$inst getBBox] yMin] / double($dbu) - $y) < 0.01} {
            lappend row [list [[$inst getBBox] xMin] [$inst getBBox] [$inst getName]]
        }
    }
    return [lsort -integer -index 0 $row]
}

set partition_band [list [expr {$partition_top + $flow::partition_halo_um}] [expr {$south_y - $flow::sram_halo_um}]]

# ----------------------------------------------------------------------------
# Head regions
# ----------------------------------------------------------------------------

# The placer keeps other cells out of a region, so only registers that talk
# to each other directly are grouped, in a region sized for them.
proc flow::region {name box expressions} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach expression $expressions {
            if {[regexp $expression $plain]} {
                $group addInst $inst
                break
            }
        }
    }
    puts [format "place: region %s holds %d cells" $name [llength [$group getInsts]]]
}

# Broadcast and bitstream registers of each head sit just above the
# partition's north pins, which they feed directly.
set head_width  60.0
set head_height 27.2
set head 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set bottom [lindex $partition_band 0]
    set expressions [list "^u_broadcast$head\\."]
    for {set axis 0} {$axis < 3} {incr axis} {
        lappend expressions "^u_afe_input\\.bitstream\\\[[expr {3 * $head + $axis}]\\\]"
    }
    flow::region head$head [list [expr {$centre - $head_width / 2}] $bottom \
        [expr {$centre + $head_width / 2}] [expr {$bottom + $head_height}]] $expressions
    incr head
}

# ----------------------------------------------------------------------------
# Study regions
# ----------------------------------------------------------------------------

# Partition-side register units above the head registers, across the given
# share of the core's width
if {[info exists flow::register_units]} {
    set core [$block getCoreArea]
    lassign $flow::register_span from to
    set x0 [expr {([$core xMin] + $from * [$core dx]) / double($dbu)}]
    set x1 [expr {([$core xMin] + $to * [$core dx]) / double($dbu)}]
    set y0 [expr {[lindex $partition_band 0] + $head_height}]
    flow::region registers [list $x0 $y0 $x1 [lindex $partition_band 1]] \
        [lmap unit $flow::register_units { string cat "^" $unit "\\." }]
}

# Register blocks in the register bus's order along the band's top, each in
# a box of its cells' area at the given density and at least 60 um wide,
# centred at its share of the core's width
if {[info exists flow::ordered_blocks]} {
    set core [$block getCoreArea]
    set top [lindex $partition_band 1]
    foreach {unit share} $flow::ordered_blocks {
        set area 0.0
        foreach inst [$block getInsts] {
            if {[string match "$unit.*" [string map {\\ {}} [$inst getName]]]} {
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            }
        }
        set width [expr {max(60.0, $area / $flow::ordered_density / $flow::ordered_height_um)}]
        set centre [expr {([$core xMin] + $share * [$core dx]) / double($dbu)}]
        flow::region $unit [list [expr {$centre - $width / 2}] [expr {$top - $flow::ordered_height_um}] \
            [expr {$centre + $width / 2}] $top] [list "^$unit\\."]
    }
}

# Each north-row bank in the strip under its macro's port 0 pins
if {[info exists flow::strip_banks]} {
    set south_top [expr {$south_y + [[[ord::get_db] findMaster $flow::sram_master] getHeight] / double($dbu)}]
    foreach entry [flow::sram_row $north_y] {
        lassign $entry x box name
        if {![regexp {u_bank([0-9]+)\.} $name -> bank] || $bank ni $flow::strip_banks} continue
        set x0 [expr {$x / double($dbu) + $flow::sram_port_from_um}]
        set x1 [expr {$x / double($dbu) + $flow::sram_port_to_um}]
        flow::region strip$bank [list $x0 [expr {$south_top + $flow::sram_halo_um}] \
            $x1 [expr {$north_y - $flow::sram_halo_um}]] [list "^u_fir\\.u_bank$bank\\."]
    }
}

# Cells that synthesis and repair named apart from their unit (_N_,
# rebuffer, remap) would stay outside the region and pull its wires out of
# it. A cell joins a group when more than half of the cells that share its
# signal nets are in that group, over a few passes; nets of more than 32
# pins, such as resets and scan enables, are not counted.
proc flow::grow_groups {passes} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set count {}
            set total 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 32} continue
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    incr total
                    set group [$neighbour getGroup]
                    if {$group ne "NULL"} { dict incr count [$group getName] }
                }
            }
            dict for {name votes} $count {
                if {2 * $votes > $total} {
                    [$block findGroup $name] addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "place: group growth pass $pass added $joined cells"
        if {!$joined} break
    }
    foreach group [$block getGroups] {
        puts [format "place: group %s holds %d cells" [$group getName] [llength [$group getInsts]]]
    }
}
flow::grow_groups 4

# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------

# Global placement keeps out of these, and legalization and repair do not.
proc flow::soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# The port strip is for the port buffers. Registers placed there had wires
# that crossed the partitions, where the abstract leaves no vertical track.
set core [$block getCoreArea]
set partition_bottom [[[$block findInst [lindex $partitions 0]] getBBox] yMin]
flow::soft_blockage [$core xMin] [$core yMin] [$core xMax] \
    [expr {$partition_bottom - int($flow::partition_halo_um * $dbu)}]

# Logic in the south gaps filled their vertical tracks with its own nets,
# which the wires between the partition band and the FIR band need. The gaps
# and the band rows at both their mouths are held to a low density.
set south [flow::sram_row $south_y]
set density [expr {int(100 * $flow::gap_density)}]
set gap_blockages {}
for {set index 1} {$index < [llength $south]} {incr index} {
    set west [lindex $south [expr {$index - 1}] 1]
    set east [lindex $south $index 1]
    set x0 [expr {[$west xMax] / double($dbu)}]
    set x1 [expr {[$east xMin] / double($dbu)}]
    set y0 [expr {[$west yMin] / double($dbu) - $flow::sram_halo_um}]
    set y1 [expr {[$west yMax] / double($dbu) + $flow::sram_halo_um}]
    set mouth0 [expr {$x0 - $flow::gap_mouth_um}]
    set mouth1 [expr {$x1 + $flow::gap_mouth_um}]
    lappend gap_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
    lappend gap_blockages [create_blockage -region [list $mouth0 [lindex $partition_band 0] $mouth1 [lindex $partition_band 1]] \
        -max_density $density]
    lappend gap_blockages [create_blockage -region [list $mouth0 $y1 $mouth1 [expr {$y1 + $flow::gap_mouth_um}]] \
        -max_density $density]
    puts [format "place: south gap %.2f to %.2f um held to %d%%, with its mouths" $x0 $x1 $density]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# conb_1 and and2_0 beside some cells break the npc spacing rule
set_placement_padding -masters $flow::padded_cells -left 1 -right 1

# The placer's own room for routes raised the density to 0.86 and packed the
# bands, where the routes lack horizontal tracks most.
global_placement -timing_driven -skip_routability -density $flow::place_density -random_seed $flow::place_seed

# The legalizer takes a blockage with a density limit for a full one and
# would empty the gaps, so the limits guide global placement alone.
foreach blockage $gap_blockages { odb::dbBlockage_destroy $blockage }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 7 pass straight to the partitions. The core flops share
# chains 8 to 10 and the fabric flops take chain 11, so no chain mixes
# clocks. Each chain walks its band of rows from north to south in stripes
# that turn at the band's ends, and never ends on a synchronizer's first
# stage.
proc flow::stitch_chains {flops first count stripe_um last_not pockets} {
    set block [ord::get_db_block]
    set stripe [expr {int($stripe_um * [$block getDbUnitsPerMicron])}]
    set entries [lmap inst $flops { list $inst {*}[flow::inst_centre $inst] }]
    set entries [lsort -integer -decreasing -index 2 $entries]
    set share [expr {([llength $entries] + $count - 1) / $count}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $entries [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]

        # Flops in a gap of the north SRAM row stay out of the stripes,
        # which would link the two gaps over the middle SRAM on met5
        set rest {}
        set walks {}
        foreach entry $band {
            lassign $entry inst x y
            set inside -1
            for {set index 0} {$index < [llength $pockets]} {incr index} {
                lassign [lindex $pockets $index] x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside $index }
            }
            if {$inside < 0} { lappend rest $entry } else { dict lappend walks $inside $entry }
        }

        set stripes {}
        if {[llength $rest]} {
            set top [lindex $rest 0 2]
            foreach entry $rest {
                dict lappend stripes [expr {($top - [lindex $entry 2]) / $stripe}] $entry
            }
        }
        set order {}
        set turn 0
        foreach index [lsort -integer [dict keys $stripes]] {
            set row [lsort -integer -index 1 [dict get $stripes $index]]
            if {$turn} { set row [lreverse $row] }
            set turn [expr {!$turn}]
            lappend order {*}[lmap entry $row { lindex $entry 0 }]
        }

        # Each gap's flops are walked up its west half and down its east
        # half, from the stripe flop nearest the gap's mouth
        dict for {index members} $walks {
            lassign [lindex $pockets $index] x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2}]
            set up {}
            set down {}
            foreach entry $members {
                if {[lindex $entry 1] < $middle} { lappend up $entry } else { lappend down $entry }
            }
            set walk [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]
            set walk [lmap entry $walk { lindex $entry 0 }]
            set best -1
            set least Inf
            for {set position 0} {$position < [llength $order]} {incr position} {
                lassign [flow::inst_centre [lindex $order $position]] x y
                set distance [expr {abs($x - $middle) + abs($y - $y0)}]
                if {$distance < $least} {
                    set least $distance
                    set best $position
                }
            }
            set order [linsert $order [expr {$best + 1}] {*}$walk]
        }

        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [flow::matches_any [[lindex $order $last] getName] $last_not]} { incr last -1 }
        if {$last < [llength $order] - 1} {
            set tail [lindex $order $last]
            set order [lreplace $order $last $last]
            lappend order $tail
        }

        set port [expr {$first + $chain}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $order {
            set iterm [$inst findITerm SCD]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $previous
            set previous [flow::output_net $inst Q]
        }
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} { $out_port disconnect }
        $out_port connect $previous
        flow::remove_dead_drivers $old_net
        puts "place: chain $port holds [llength $order] flops, ends at [[lindex $order end] getName]"
    }
}

proc flow::domain_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Gaps of the north SRAM row, by query of the macros
set north [flow::sram_row $north_y]
set pockets {}
for {set index 1} {$index < [llength $north]} {incr index} {
    set west [lindex $north [expr {$index - 1}] 1]
    set east [lindex $north $index 1]
    lappend pockets [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}

flow::stitch_chains [flow::domain_flops core_clk] $flow::core_chain_first $flow::core_chains \
    $flow::scan_stripe $flow::sync_first $pockets
flow::stitch_chains [flow::domain_flops hclk] $flow::fabric_chain 1 $flow::scan_stripe $flow::sync_first $pockets

# ----------------------------------------------------------------------------
# Port buffers, repair and legalization
# ----------------------------------------------------------------------------

# Every switching port gets a buffer, and the scan enable and reset bypass
# get trees of their own despite their case analysis.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# The regions only guide the placer. Later legalization keeps the cells
# near, and a region left in the database fails the placement check for
# every cell that it does not group.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
flow::save_stage 3_place
flow::report_stage 3_place

# Port 1 of every SRAM is tied off, so its clock pin stays unclocked
flow::check_constraints {u_fir.u_bank*.u_sram.u_macro/clk1}
flow::check_legal
flow::check_supplies

flow::write_netlist 3_place

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# The placer never sees these adjustments. They hold back a share of met1
# for the cells' own pins and of met2 for the pin access below met3.
foreach {layer share} $flow::route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
# The verbose report gives the overflow by layer and the router's verdict
global_route -allow_congestion -verbose -congestion_report_file $flow::build/reports/3_place.congestion.rpt \
    -guide_file $flow::build/reports/3_place.guide
