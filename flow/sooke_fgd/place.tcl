# ============================================================================
# place.tcl : sooke_fgd head regions, placement, scan chains, repair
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
set sram_height [expr {[[[ord::get_db] findMaster $flow::sram_master] getHeight] / double($dbu)}]
set south_top [expr {$south_y + $sram_height}]

# SRAMs of the row at a height, west to east, as {x box name}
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
proc flow::region {name box expressions {members {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} [lmap value $box { expr {int(round($value * $dbu))} }] {
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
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
    foreach inst $members {
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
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
# Bank regions
# ----------------------------------------------------------------------------

# With one band, each bank's write hold, address select and read capture
# stand under its own macro's port 0 pins: a south bank in the band's top
# rows, a north bank in the strip. Left free, the placer took bank 1's
# address driver 1,400 um east of its macro.
if {$flow::arrangement eq "one_band"} {
    set strip [list [expr {$south_top + $flow::sram_halo_um}] [expr {$north_y - $flow::sram_halo_um}]]
    set band_top [lindex $partition_band 1]
    foreach y [list $south_y $north_y] {
        foreach entry [flow::sram_row $y] {
            lassign $entry x box name
            if {![regexp {u_bank([0-9]+)\.} $name -> bank]} continue
            set x0 [expr {$x / double($dbu) + $flow::sram_port_from_um}]
            set x1 [expr {$x / double($dbu) + $flow::sram_port_to_um}]
            if {$bank in $flow::strip_banks} {
                lassign $strip y0 y1
            } else {
                set y0 [expr {$band_top - $flow::bank_region_um}]
                set y1 $band_top
            }
            flow::region bank$bank [list $x0 $y0 $x1 $y1] [list "^u_fir\\.u_bank$bank\\."]
        }
    }
}

# The register units whose registers the outputs of a cell reach, through
# combinational cells only. A macro or a port counts as a unit of its own.
# A named register's unit is the first part of its name, or the first two
# where the unit's own bus stage is meant (u_trim_regs.u_stage).
proc flow::sink_units {inst} {
    global sink_memo
    set key [$inst getId]
    if {[info exists sink_memo($key)]} { return $sink_memo($key) }
    set sink_memo($key) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { lappend units port }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} { lappend units macro; continue }
            if {[$cell findITerm CLK] ne "NULL" || [$cell findITerm GCLK] ne "NULL"} {
                lappend units [flow::unit_of $cell]
            } else {
                lappend units {*}[flow::sink_units $cell]
            }
        }
    }
    set sink_memo($key) [lsort -unique $units]
    return $sink_memo($key)
}

# The register units whose registers drive a cell's inputs, through
# combinational cells only
proc flow::source_units {inst} {
    global source_memo
    set key [$inst getId]
    if {[info exists source_memo($key)]} { return $source_memo($key) }
    set source_memo($key) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { lappend units port }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock]} { lappend units macro; continue }
            if {[$cell findITerm CLK] ne "NULL" || [$cell findITerm GCLK] ne "NULL"} {
                lappend units [flow::unit_of $cell]
            } else {
                lappend units {*}[flow::source_units $cell]
            }
        }
    }
    set source_memo($key) [lsort -unique $units]
    return $source_memo($key)
}

proc flow::unit_of {inst} {
    set parts [split [string map {\\ {}} [$inst getName]] .]
    if {[llength $parts] > 2 && [lindex $parts 1] eq "u_stage"} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

# Unnamed combinational cells whose outputs reach only the given units,
# and at least one of the needed units, or that only the sources drive
proc flow::cone_cells {units {needed {}} {sources {}}} {
    set cells {}
    if {![llength $needed]} { set needed $units }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        if {[string match u_* [$inst getName]]} continue
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        set reached [flow::sink_units $inst]
        if {![llength $reached]} continue
        set inside 1
        foreach unit $reached { if {$unit ni $units} { set inside 0; break } }
        set wanted 0
        foreach unit $reached { if {$unit in $needed} { set wanted 1; break } }
        set driven 0
        if {[llength $sources]} {
            set driven 1
            foreach unit [flow::source_units $inst] { if {$unit ni $sources} { set driven 0; break } }
        }
        if {$inside && ($wanted || $driven)} { lappend cells $inst }
    }
    return $cells
}

# With one band, the AHB slave and the bridge stand beside their pins at
# the band's west end. Left free, their flops spread to x = 880 um, and
# their read data crossed the band's western cuts.
if {$flow::arrangement eq "one_band"} {
    set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set bank_bottom [expr {[lindex $partition_band 1] - $flow::bank_region_um}]
    flow::region ahb [list $core_west [lindex $partition_band 0] [expr {$core_west + $flow::ahb_fence_um}] $bank_bottom] \
        {^u_ahb\. ^u_bridge\.} [flow::cone_cells {u_ahb port} {u_ahb}]
}

# With one band, the trims stand in bit slices, bit 0 at the west, each
# slice holding the twelve trims' flops of its bit and the select cones
# that read only that bit. Left free, the placer grouped each bit's flops
# for only half of the bits and in no order, so that the step's carry and
# clamp and the three selects crossed back and forth, and the trims' own
# nets took 240 of the 520 across the band's busiest cut (run
# sooke_fgd_52). A slice also holds the cells that feed only its bit's
# flops, such as the step result's and the write's selects. Cells that
# several bits drive, such as the step's sum and compares, stay free:
# given to their highest bit's slice, they left the band's busiest cut at
# 493 nets rather than 473 (run sooke_fgd_52). In slices a cut between two
# bits crosses the carry, the compares' results, the selects and the
# twelve trims' write enables and gated clocks.
proc flow::trim_bit {inst} {
    if {[regexp {^u_trim_regs\.g_trim\[[0-9]+\]\.value\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
        return $bit
    }
    return ""
}

# The bits of the trim flops that drive a cell through combinational cells
proc flow::source_bits {inst} {
    global bit_memo
    set key [$inst getId]
    if {[info exists bit_memo($key)]} { return $bit_memo($key) }
    set bit_memo($key) {}
    set bits {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock]} continue
            if {[$cell findITerm CLK] ne "NULL" || [$cell findITerm GCLK] ne "NULL"} {
                set bit [flow::trim_bit $cell]
                if {$bit ne ""} { lappend bits $bit }
            } else {
                lappend bits {*}[flow::source_bits $cell]
            }
        }
    }
    set bit_memo($key) [lsort -integer -unique $bits]
    return $bit_memo($key)
}

# The one bit of the trim flops that a cell's outputs reach through
# combinational cells, or "" where it reaches none or several
proc flow::sink_bit {inst} {
    global sink_bit_memo
    set key [$inst getId]
    if {[info exists sink_bit_memo($key)]} { return $sink_bit_memo($key) }
    set sink_bit_memo($key) ""
    set bits {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} { lappend bits * * ; continue }
            if {[$cell findITerm CLK] ne "NULL" || [$cell findITerm GCLK] ne "NULL"} {
                set bit [flow::trim_bit $cell]
                lappend bits [expr {$bit eq "" ? "*" : $bit}]
            } else {
                set bit [flow::sink_bit $cell]
                lappend bits [expr {$bit eq "" ? "*" : $bit}]
            }
        }
    }
    set bits [lsort -unique $bits]
    set sink_bit_memo($key) [expr {[llength $bits] == 1 && [lindex $bits 0] ne "*" ? [lindex $bits 0] : ""}]
    return $sink_bit_memo($key)
}

if {$flow::arrangement eq "one_band"} {
    set slices {}
    foreach inst [$block getInsts] {
        set bit [flow::trim_bit $inst]
        if {$bit ne ""} { dict lappend slices $bit $inst; continue }
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [string match u_* [$inst getName]]} continue
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        set bit [flow::sink_bit $inst]
        if {$bit ne ""} { dict lappend slices $bit $inst; continue }
        set bits [flow::source_bits $inst]
        if {[llength $bits] != 1} continue
        set own 1
        foreach unit [flow::source_units $inst] {
            if {$unit ni {u_trim_regs u_trim_regs.u_stage u_cfg}} { set own 0; break }
        }
        if {$own && [llength $bits] == 1} { dict lappend slices [lindex $bits 0] $inst }
    }
    set middle [expr {([lindex $partition_band 0] + [lindex $partition_band 1]) / 2}]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    dict for {bit members} $slices {
        set area 0.0
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
        set rows [expr {int(ceil($area / $flow::trim_slice_density / $flow::trim_slice_um / $row_height)) + 1}]
        set y0 [expr {$core_bottom + int(($middle - $core_bottom) / $row_height - $rows / 2) * $row_height}]
        set x0 [expr {$flow::trim_slices_from_um + $bit * $flow::trim_slice_um}]
        flow::region trim_bit$bit [list $x0 $y0 [expr {$x0 + $flow::trim_slice_um}] [expr {$y0 + $rows * $row_height}]] {} $members
        puts [format "place: trim bit %d, %.0f um2 in %.2f x %.2f um from (%.2f, %.2f) um" \
            $bit $area $flow::trim_slice_um [expr {$rows * $row_height}] $x0 $y0]
    }
}

# Cells that synthesis and repair named apart from their unit (_N_,
# rebuffer, remap) would stay outside the region and pull its wires out of
# it. A cell joins a group when more than half of the cells that share its
# signal nets are in that group, over a few passes. Nets of more than 32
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
if {$flow::arrangement eq "one_band"} { flow::grow_groups 4 }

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
# and the band rows at both their mouths are held to a low density. With
# one band, the band's mouth rows are its top rows, since held to the low
# density over the band's whole height they kept 37,000 um2 of the band
# nearly empty and crowded the rest (run sooke_fgd_52).
set mouth_low [lindex $partition_band 0]
if {$flow::arrangement eq "one_band"} { set mouth_low [expr {[lindex $partition_band 1] - $flow::gap_mouth_um}] }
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
    lappend gap_blockages [create_blockage -region [list $mouth0 $mouth_low $mouth1 [lindex $partition_band 1]] \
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
# With one band, the nets that get a spine below are held from the
# timing-driven placer's own buffering, whose inverter trees would hide
# them
set spine_nets {}
if {$flow::arrangement eq "one_band"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [$net getITerms]] >= $flow::spine_loads} {
            lappend spine_nets [$net getName]
        }
    }
    if {[llength $spine_nets]} { set_dont_touch [get_nets $spine_nets] }
}

global_placement -timing_driven -skip_routability -density $flow::place_density -random_seed $flow::place_seed
if {[llength $spine_nets]} { unset_dont_touch [get_nets $spine_nets] }

# The legalizer takes a blockage with a density limit for a full one and
# would empty the gaps, so the limits guide global placement alone.
foreach blockage $gap_blockages { odb::dbBlockage_destroy $blockage }

# With one band, each read capture flop stands at its dout0 pin, in the row
# just outside the macro's halo, so that dout0 carries only the pin's
# stub. Left to the placer, a capture flop in the strip stood 337 um from
# its pin behind a buffer. The timing-driven placer buffers dout0 nets
# towards far flops, and those buffers go, since the flop now stands at
# the pin.
proc flow::capture_chain {net} {
    set chain {}
    set inverted 0
    while 1 {
        set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {[llength $sinks] != 1} { return {} }
        set inst [[lindex $sinks 0] getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            return [expr {$inverted ? {} : [list $inst [lindex $sinks 0] $chain]}]
        }
        if {[regexp {__(inv|clkinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|clkbuf)_\d+$} $master]} {
            return {}
        }
        lappend chain $inst
        set net [flow::output_net $inst [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    }
}

if {$flow::arrangement eq "one_band"} {
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set captured 0
    set removed 0
    set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $flow::sram_master ? $inst : [continue]} }]
    foreach inst $srams {
        set y [expr {int(([[$inst getBBox] yMin] / double($dbu) - $flow::sram_halo_um - $row_height) * $dbu)}]
        foreach iterm [$inst getITerms] {
            if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lassign [flow::capture_chain $net] flop input chain
            if {$flop eq ""} { error "place: [$net getName] reaches no capture flop through buffers" }
            if {[llength $chain]} {
                $input disconnect
                $input connect $net
                foreach cell $chain {
                    set output [flow::output_net $cell [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]]
                    odb::dbInst_destroy $cell
                    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
                    incr removed
                }
            }
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
            incr captured
        }
    }
    puts "place: $captured read capture flops at their dout0 pins, $removed buffers before them removed"
}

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

# With one band, the four rows above the north row's east end column are
# the only rows by the stream's pins, and they held 160 to 165 um2 of the
# stream's port buffers before the clock pin buffer came (design review
# DR-13). The output buffers stand at the strip's east end instead, in a
# cell strong enough for the 450 um up the blocked column to the pins,
# since with the port buffers' own cell repair put 28 buffers back in the
# corner rows (run sooke_fgd_52).
if {$flow::arrangement eq "one_band"} {
    set east_end [expr {[[lindex [flow::sram_row $north_y] end 1] xMax] + int($flow::sram_halo_um * $dbu)}]
    set strip_y [expr {int(($south_top + $flow::sram_halo_um) * $dbu)}]
    set stream_master [[ord::get_db] findMaster $flow::stream_port_buffer]
    set moved 0
    foreach port [get_ports -filter "direction == output" {pkt_*}] {
        set net [[$block findBTerm [get_name $port]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            $inst swapMaster $stream_master
            $inst setLocation $east_end $strip_y
            incr moved
        }
    }
    puts "place: $moved stream output buffers at the strip's east end"
}

# With one band, a net of thousands of loads (the scan enable, the core
# reset) became a tree whose branches crossed every cut of the band, 12 to
# 28 nets a cut (run sooke_fgd_52). Such a net gets a spine instead: a leaf
# buffer for each slice of the core's width at its loads' mean, each leaf
# hung on the net, so that a cut of the band crosses the net itself and
# one slice's tree.
proc flow::spine {net slice_um master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set slice [expr {int($slice_um * $dbu)}]
    set slices {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        dict lappend slices [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $slice}] $iterm
    }
    set index 0
    dict for {column loads} $slices {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set name [$net getName]_spine$index
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set leaf_net [odb::dbNet_create $block $name]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        $leaf setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $leaf setPlacementStatus PLACED
        incr index
    }
    puts [format "place: %s on a spine of %d leaves" [$net getName] $index]
}

# A tree of unnamed buffers that repair left on such a net goes first,
# and its leaves return to its root net. Port buffers stay.
proc flow::tree_buffer {inst} {
    set name [$inst getName]
    expr {![string match u_* $name] && ![regexp {^(input|output)[0-9]+$} $name]
          && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]}
}

proc flow::tree_of {net} {
    set leaves {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[flow::tree_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $leaves $buffers]
}

if {$flow::arrangement eq "one_band"} {
    set roots {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $driver] && [flow::tree_buffer [lindex $driver 0]]} continue
        if {[llength [lindex [flow::tree_of $net] 0]] >= $flow::spine_loads} { lappend roots $net }
    }
    puts "place: [llength $roots] nets of $flow::spine_loads loads or more"
    foreach net $roots {
        lassign [flow::tree_of $net] leaves buffers
        foreach inst $buffers {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        foreach iterm $leaves {
            if {[$iterm getNet] ne $net} { $iterm connect $net }
        }
        puts [format "place: %s had a tree of %d buffers" [$net getName] [llength $buffers]]
        flow::spine $net $flow::spine_slice_um $flow::spine_buffer
    }
    global_connect
}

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
global_route -allow_congestion -congestion_report_file $flow::build/reports/3_place.congestion.rpt \
    -guide_file $flow::build/reports/3_place.guide
flow::report_cut_demand $flow::build/reports/3_place.guide

flow::write_equivalence_netlist 3_place {scan_out*}
