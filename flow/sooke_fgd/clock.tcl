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

set_placement_padding -masters $flow::padded_cells -left 1 -right 1
flow::strengthen_clock_gates $flow::gate_cell $flow::strong_gate_cell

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

# The SRAM rows, told apart by height: the south row's top edge and the
# north row's bottom edge bound the FIR band, or with one band the strip
set sram_height [expr {[[$db findMaster $flow::sram_master] getHeight] / double($dbu)}]
set fir_bottom [expr {$sram_south + $sram_height}]
set fir_top    -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow::sram_master} continue
    set fir_top [expr {max($fir_top, [[$inst getBBox] yMin] / double($dbu))}]
}
set fir_y [expr {($fir_bottom + $fir_top) / 2}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# With one band, the H-tree runs where the partition band's middle would
# be and the spine of the top's leaf taps where the FIR band's middle would
# be, both inside the one band, and the strip between the rows gets a spine
# of its own.
if {$flow::arrangement eq "one_band"} {
    set band_bottom [expr {$partition_top + $flow::partition_halo_um}]
    set band_height [expr {$sram_south - $flow::sram_halo_um - $band_bottom}]
    set strip_y [expr {$fir_y}]
    set band_y  [expr {$band_bottom + $flow::partition_band_um / 2}]
    set fir_y   [expr {$band_bottom + $flow::partition_band_um + ($band_height - $flow::partition_band_um) / 2}]
    puts [format "clock: band %.2f um from y = %.1f um, strip spine at y = %.1f um" $band_height $band_bottom $strip_y]
}

# The H-tree's centre is the mean of the four pins, so that its arms match
set centre_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0] \
    + [lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 4}]
set west_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2}]
set east_x [expr {([lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 2}]

puts [format "clock: column at x = %.1f um, bands at y = %.1f and %.1f um, H-tree centre at x = %.1f um" \
    $column_x $band_y $fir_y $centre_x]

# ----------------------------------------------------------------------------
# Clock gates by band
# ----------------------------------------------------------------------------

# A gate whose registers lie on both sides of the south SRAM row drove its
# tree through an SRAM gap, and that wire broke the 0.5 ns clock slew limit
# (run 31). Such a gate gets a twin with the same inputs for the registers
# on its other side, and both then stand at the mean of their registers, so
# that each tree starts among them and is reached from the nearest tap.
# Gates move only where a rule below names them. Moving every gate over
# 200 um from its registers to their mean (35 gates) left the register
# read path from the trims to the bridge at -0.397 ns after the ECO
# (run 54, layout G).
set row_middle [expr {($fir_bottom + $sram_south) / 2}]
set band_names [expr {$flow::arrangement eq "one_band" ? {band strip} : {partition fir}}]
proc flow::band_of {iterm} {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [lindex $::band_names [expr {$y < $::row_middle ? 0 : 1}]]
}

# The SRAM clock pin that a gate drives, if any
proc flow::sram_clocked {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $flow::sram_master} { return $iterm }
    }
    return ""
}

# A moved gate takes its scan enable from the nearest scan flop's, since
# the spine leaf that placement gave it stays behind. Left on it, a gate
# moved 400 um read 1.238 ns of slew at its scan enable pin in shift mode
# (run 54, layout H).
set moved_gates {}
proc flow::move_gate {gate x y} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set best Inf
    set nearest ""
    foreach inst $::scan_flops {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    set enable [$gate findITerm SCE]
    $enable disconnect
    $enable connect [[$nearest findITerm SCE] getNet]
    lappend ::moved_gates $gate
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}

# Setup slack at each moved gate's enable, ideal clocks
proc flow::report_gate_enables {} {
    foreach gate $::moved_gates {
        set pin [get_pins [string map {\\ \\\\} [$gate getName]]/GATE]
        set slack [get_property $pin slack_max]
        puts [format "clock: %s enable slack %s ns" [$gate getName] $slack]
    }
}

set gates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gates $inst }
}

set twins {}
set split {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set by_band {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend by_band [flow::band_of $iterm] $iterm
    }
    if {[dict size $by_band] < 2} continue

    # The band with more registers keeps the gate
    set ranked [lmap band [dict keys $by_band] { list $band [llength [dict get $by_band $band]] }]
    set bands [lmap entry [lsort -integer -decreasing -index 1 $ranked] { lindex $entry 0 }]
    foreach band [lrange $bands 1 end] {
        set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$band"]
        foreach pin {CLK GATE SCE} {
            [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_$band"]
        [$twin findITerm GCLK] connect $net
        foreach iterm [dict get $by_band $band] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend twins $twin
        lappend split $gate
        puts [format "clock: %s keeps %d registers in the %s band, its twin takes %d in the %s band" \
            [$gate getName] [llength [dict get $by_band [lindex $bands 0]]] [lindex $bands 0] \
            [llength [dict get $by_band $band]] $band]
    }
}

# A gate whose registers all lie across the south row from it goes to
# their side, at their mean. Global placement leaves a gate beside its
# enable logic, since its own clock net weighs little against a few short
# enable wires, and so put bank 5's SRAM gate and the rail 23 results gate
# in the partition band below trees in the FIR band (run 54).
set across {}
foreach gate $gates {
    if {$gate in $split || [flow::sram_clocked $gate] ne ""} continue
    set sides {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { dict set sides [flow::band_of $iterm] 1 }
    }
    if {[dict size $sides] == 1 && [dict keys $sides] ne [flow::band_of [$gate findITerm CLK]]} {
        lappend across $gate
        puts "clock: [$gate getName] stands across the south row from its registers"
    }
}

set moved 0
set longest 0
foreach gate [concat [lsort -unique $split] $twins $across] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [expr {int($sum_x / $count - [[$gate getMaster] getWidth] / 2)}]
    set y [expr {int($sum_y / $count - [[$gate getMaster] getHeight] / 2)}]
    if {[$gate getPlacementStatus] ne "NONE"} {
        lassign [$gate getLocation] old_x old_y
        set longest [expr {max($longest, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
    }
    if {$gate in $across} {
        flow::move_gate $gate $x $y
    } else {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    incr moved
}
puts [format "clock: %d clock gates, %d twins, %d gates at their registers' mean, moved up to %.1f um" \
    [llength $gates] [llength $twins] $moved $longest]

# Each SRAM gate stands beside its macro's clk0 pin, in the FIR band that
# the pin faces, so that it joins that band's nearest tap as the macro's
# balancing stage. Left beside its enable logic, bank 5's gate drove
# 486 um to its pin across the south row (run 54).
set sram_gates 0
foreach gate $gates {
    set pin [flow::sram_clocked $gate]
    if {$pin eq ""} continue
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set halo [expr {int(($flow::sram_halo_um + 2 * $row_height) * $dbu)}]
    if {abs([$macro yMin] / double($dbu) - $sram_south) < 0.01} {
        set y [expr {[$macro yMax] + $halo}]
    } else {
        set y [expr {[$macro yMin] - $halo - [[$gate getMaster] getHeight]}]
    }
    lassign [$gate getLocation] old_x old_y
    flow::move_gate $gate $x $y
    puts [format "clock: %s beside its clk0 pin at (%.1f, %.1f) um, moved %.1f um" [$gate getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
    incr sram_gates
}
puts "clock: $sram_gates SRAM gates beside their clk0 pins"

# The moved gates' enable and scan enable wires are repaired and timed
# before any tree is built
estimate_parasitics -placement
repair_design
flow::report_gate_enables

# ----------------------------------------------------------------------------
# Placed buffers
# ----------------------------------------------------------------------------

# A buffer at a place, fixed once legal and left alone by repair
proc flow::clock_buffer {name x y input_net {cell ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$cell eq ""} { set cell $flow::trunk_buffer }
    set master [[ord::get_db] findMaster $cell]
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
# Trunk: northeast corner, east column, both bands
# ----------------------------------------------------------------------------

# The sinks leave the port's net first, so the trunk reaches them only
# through the two H-trees.
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
foreach iterm $sinks { $iterm disconnect }

# A buffer right at the pin, so that the port drives no trunk wire. Driven
# across the first 530 um by the port's own cell, the first stage took
# 0.89 ns at ss_100C_1v60.
# It is fixed on the row and site grid before legalization, so that the
# stream ports' buffers in the corner make room for it rather than push it
# 430 um down the column.
set pin_buffer [flow::clock_buffer clock_pin $pin_x [expr {$core_top - 2 * $row_height}] $clock_net]
set buffer_width [[$pin_buffer getMaster] getWidth]
set target [expr {int(($core_top - 2 * $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $target || [$box yMax] <= $target} continue
    if {[$box xMax] < $pin_x * $dbu} continue

    # The row's taps are fixed, so the buffer takes the free site nearest
    # the pin between them
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow::tap_master} continue
        set other [$inst getBBox]
        if {[$other yMin] == [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
            lappend taken [list [$other xMin] [$other xMax]]
        }
    }
    set site [[$row getSite] getWidth]
    set best ""
    for {set x [$box xMin]} {$x + $buffer_width <= [$box xMax]} {incr x $site} {
        set free 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $buffer_width > [lindex $span 0]} { set free 0 }
        }
        if {!$free} continue
        set distance [expr {abs($x + $buffer_width / 2 - $pin_x * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $x $distance] }
    }
    if {$best eq ""} { error "clock: no free site for the pin buffer in [$row getName]" }
    $pin_buffer setOrient [$row getOrient]
    $pin_buffer setLocation [lindex $best 0] [$box yMin]
    $pin_buffer setPlacementStatus FIRM
    break
}
set pin_net [[$pin_buffer findITerm X] getNet]

# With one band, the trunk's first buffer stands at the strip's height in
# the east column, and its net runs on down the column to the band. The
# strip's spine and the band's spine take that net where it passes them,
# so that the partitions' path has no more stages than with two rows.
if {$flow::arrangement eq "one_band"} {
    set strip_net [flow::clock_line clock_trunk [list $pin_x $core_top $column_x $strip_y] $pin_net]
    set fir_net $strip_net
    set band_net [flow::clock_line clock_column [list $column_x $strip_y $column_x $band_y] $strip_net]
} else {
    set fir_net [flow::clock_line clock_trunk [list $pin_x $core_top $column_x $fir_y] $pin_net]
    set band_net [flow::clock_line clock_column [list $column_x $fir_y $column_x $band_y] $fir_net]
}

# ----------------------------------------------------------------------------
# H-tree of the partition band, spine of the FIR band
# ----------------------------------------------------------------------------

# The H-tree has its centre at the mean of the four partition pins and a
# leaf above each pin. Its leaves drive the partition pins and, by buffers
# of their own, the band's registers.
proc flow::h_tree {prefix y input_net} {
    global column_x centre_x west_x east_x partition_pins
    set trunk [flow::clock_line ${prefix}_trunk [list $column_x $y $centre_x $y] $input_net]
    set west [flow::clock_line ${prefix}_west [list $centre_x $y $west_x $y] $trunk]
    set east [flow::clock_line ${prefix}_east [list $centre_x $y $east_x $y] $trunk]
    set arms {}
    set index 0
    foreach entry $partition_pins {
        set x [lindex $entry 0]
        lappend arms [expr {$index < 2 ? $west : $east}] [expr {$index < 2 ? $west_x : $east_x}] $x
        incr index
    }
    return $arms
}

set band_arms [flow::h_tree clock_band $band_y $band_net]

# Partition pins and leaf taps. A tap is a buffer whose net gets a tree of
# its own from the tree builder.
set taps {}
set index 0
foreach {arm arm_x x} $band_arms entry $partition_pins {
    set leaf [flow::clock_line clock_group$index [list $arm_x $band_y $x $band_y] $arm]
    [lindex $entry 1] connect $leaf
    set tap [flow::clock_line clock_band_tap$index [list $arm_x $band_y $x [expr {$band_y + 5.44}]] $arm]
    lappend taps [list $x $band_y $tap band]
    incr index
}
# The FIR band's taps stand at even steps on a spine that runs west from
# the trunk, so that each is reached as early as its place allows. The
# spine has a buffer every trunk step, not one at every tap, since with
# eight taps a buffer each put the western taps seven stages down the spine.
# Each tap buffer hangs on the spine net that passes its place, and the
# spine has a root buffer of its own, so that the trunk's net on to the
# partitions carries none of it. The balance below then delays the early
# ones.
set core_left [expr {[$core xMin] / double($dbu)}]
set step [expr {($core_right - $core_left) / $flow::fir_taps}]
set spine_end [expr {$core_right - ($flow::fir_taps - 0.5) * $step}]
set stages [expr {max(1, int(ceil(($column_x - $spine_end) / $flow::trunk_step_um)))}]
set root [flow::clock_buffer clock_fir_root [expr {$column_x - 10.0}] $fir_y $fir_net]
set spine [[$root findITerm X] getNet]
set spine_nets [list [list $column_x $spine]]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$column_x - ($column_x - $spine_end) * $stage / $stages}]
    set inst [flow::clock_buffer clock_fir_spine_$stage $x $fir_y $spine]
    set spine [[$inst findITerm X] getNet]
    lappend spine_nets [list $x $spine]
}
set fir_taps {}
for {set index 0} {$index < $flow::fir_taps} {incr index} {
    set x [expr {$core_right - ($index + 0.5) * $step}]
    set net [lindex $spine_nets 0 1]
    foreach entry [lrange $spine_nets 0 end-1] next [lrange $spine_nets 1 end] {
        if {$x <= [lindex $entry 0] && $x >= [lindex $next 0]} { set net [lindex $entry 1] }
    }
    if {$x <= $spine_end} { set net $spine }
    set tap [flow::clock_line clock_fir_tap$index [list $x $fir_y $x [expr {$fir_y + 5.44}]] $net]
    lappend fir_taps [list $x $fir_y $tap fir]
}
lappend taps {*}[lreverse $fir_taps]

# The strip's spine runs west from the east column at the strip's height,
# with a buffer every trunk step and a tap under the middle of each north
# bank's port 0 pins, which drives that bank's edge logic and its macro's
# clock pin. These taps come before the partitions' H-tree, and the
# balance below delays them to the top leaves' target.
if {$flow::arrangement eq "one_band"} {
    set strip_xs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow::sram_master} continue
        if {abs([[$inst getBBox] yMin] / double($dbu) - $fir_top) > 0.01} continue
        lappend strip_xs [expr {[[$inst getBBox] xMin] / double($dbu) + ($flow::sram_port_from_um + $flow::sram_port_to_um) / 2}]
    }
    set strip_xs [lsort -real -decreasing $strip_xs]
    set strip_end [lindex $strip_xs end]
    set stages [expr {max(1, int(ceil(($column_x - $strip_end) / $flow::trunk_step_um)))}]
    set root [flow::clock_buffer clock_strip_root [expr {$column_x - 10.0}] $strip_y $strip_net]
    set spine [[$root findITerm X] getNet]
    set spine_nets [list [list $column_x $spine]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$column_x - ($column_x - $strip_end) * $stage / $stages}]
        set inst [flow::clock_buffer clock_strip_spine_$stage $x $strip_y $spine]
        set spine [[$inst findITerm X] getNet]
        lappend spine_nets [list $x $spine]
    }
    set index 0
    foreach x $strip_xs {
        set net [lindex $spine_nets 0 1]
        foreach entry [lrange $spine_nets 0 end-1] next [lrange $spine_nets 1 end] {
            if {$x <= [lindex $entry 0] && $x >= [lindex $next 0]} { set net [lindex $entry 1] }
        }
        if {$x <= $strip_end} { set net $spine }
        set tap [flow::clock_line clock_strip_tap$index [list $x $strip_y $x [expr {$strip_y + 2.72}]] $net]
        lappend taps [list $x $strip_y $tap strip]
        incr index
    }
}

# Every top register, clock gate and SRAM goes to the tap nearest its
# clock pin. An SRAM's centre lies 208 um inside the macro and would have
# taken a south-row SRAM to a partition band tap, away from the tap of its
# capture registers.
set tap_sinks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $flow::partition_master} continue
    set pin_box [$iterm getBBox]
    set sink_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set sink_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best Inf
    set tap_index 0
    foreach tap $taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($sink_x / double($dbu) - $tap_x) + abs($sink_y / double($dbu) - $tap_y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $tap_index
        }
        incr tap_index
    }
    $iterm connect [lindex $taps $chosen 2]
    dict lappend tap_sinks $chosen [$inst getName]
}
dict for {tap_index names} $tap_sinks {
    puts [format "clock: tap %d at (%.1f, %.1f) um drives %d sinks" $tap_index \
        {*}[lrange [lindex $taps $tap_index] 0 1] [llength $names]]
}

# Trunk, spine and H-tree nets get double width and spacing on met4 and
# met5. The tap nets stay plain, since the tree builder roots its trees
# there.
set tap_nets [lmap tap $taps { [lindex $tap 2] getName }]
create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[$net getName] in $tap_nets} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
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

# The gated nets and hclk get their trees first. The tap nets' trees are
# then built, so that the tree builder balances each against the time
# behind its gates, which it skips for nets of the same call.
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend gated_nets [[$gated getNet] getName] }
}
set fabric_net [[[$block findBTerm hclk] getNet] getName]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $gated_nets [list $fabric_net]] \
    -root_buf $flow::tree_root -buf_list $flow::tree_buffers -max_skew $flow::tree_max_skew

# ----------------------------------------------------------------------------
# Gates' first wires and cells
# ----------------------------------------------------------------------------

# The tree builder roots a gate's tree among its registers, and the gate
# drives that root over the wire between. Where the wire, taken at the
# routed-wire margin over its half-perimeter, would exceed what the
# strongest gate cell carries within 0.5 ns at ss_100C_1v60 and 150 ps at
# tt_025C_1v80, the gate goes beside its tree's root and joins the nearest
# tap there. Two such wires
# failed the gated-tree check when routed, and 17 gates drove theirs at
# 0.15 to 0.25 ns at tt_025C_1v80 (run 54, layout F).
proc flow::pin_load_ff_of {master name} {
    set pin [lindex [get_lib_pins -quiet */$master/$name] 0]
    if {$pin eq ""} { error "clock: no library pin $master/$name" }
    return [expr {[get_property $pin capacitance] * 1000.0}]
}

proc flow::pin_load_ff {iterm} {
    return [flow::pin_load_ff_of [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}

proc flow::first_wire {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set load 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { set load [expr {$load + [flow::pin_load_ff $iterm]}] }
    }
    set box [$net getTermBBox]
    set wire [expr {$flow::routed_wire_margin * ([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list $load $wire [expr {$load + $wire * $flow::wire_ff_per_um}]]
}

proc flow::nearest_tap {x y} {
    set best Inf
    foreach tap $::taps {
        lassign $tap tap_x tap_y net
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $net
        }
    }
    return $chosen
}

estimate_parasitics -placement
set strongest [lindex $flow::gate_cells end]
set strongest_load [tcl::mathfunc::min {*}[dict values [dict get $flow::gate_slew_load $strongest]]]
set first_moves 0
foreach gate [concat $gates $twins] {
    lassign [flow::first_wire $gate] pins wire load
    set limit [expr {($strongest_load - $pins) / $flow::wire_ff_per_um}]
    if {$wire <= $limit} continue

    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [expr {int($sum_x / $count)}]
    set y [expr {int($sum_y / $count)}]
    flow::move_gate $gate $x $y
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect [flow::nearest_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "clock: %s drove %.1f um to its tree against %.1f um, now beside its root" \
        [$gate getName] $wire $limit]
    incr first_moves
}
puts "clock: $first_moves gates beside their trees' roots"
if {$first_moves} {
    estimate_parasitics -placement
    repair_design
    flow::report_gate_enables
}

# Each gate takes the weakest gate cell that drives its first wire, at the
# routed-wire margin, within both the clock slew limit at ss_100C_1v60 and
# sign-off's 150 ps at tt_025C_1v80. A buffer that it drives counts at
# buf_16's input, since the repairs that follow size the trees' buffers up
# to it (13.6 fF against clkbuf_8's 3.9 fF): counted as built, the gates
# read up to 0.220 ns at tt once routed, and held at clkbuf_8, the roots
# broke their own nets' limits. The gate is then held, so that no repair
# takes it weaker; the ECO may still strengthen or buffer it.
set largest_buffer_ff [flow::pin_load_ff_of $flow::largest_buffer A]
estimate_parasitics -placement
set chosen {}
foreach gate [concat $gates $twins] {
    lassign [flow::first_wire $gate] pins wire load
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            set load [expr {$load + $largest_buffer_ff - [flow::pin_load_ff $iterm]}]
        }
    }
    set cell $strongest
    foreach candidate $flow::gate_cells {
        if {$load <= [dict get $flow::gate_slew_load $candidate ss] && $load <= [dict get $flow::gate_slew_load $candidate tt]} {
            set cell $candidate
            break
        }
    }
    if {[[$gate getMaster] getName] ne $cell} {
        $gate setDoNotTouch 0
        replace_cell [$gate getName] $cell
    }
    $gate setDoNotTouch 1
    dict incr chosen $cell
}
puts "clock: gate cells $chosen"

clock_tree_synthesis -clk_nets [lmap tap $taps { [lindex $tap 2] getName }] \
    -root_buf $flow::tree_root -buf_list $flow::tree_buffers -max_skew $flow::tree_max_skew

flow::constrain_behind_tree

# A leaf whose four registers stood in two pairs 316 um apart took 552 um
# of routed wire, and its clock pins reached 154 ps at tt_025C_1v80 against
# sign-off's 150 ps (run 34). A limit on the tree builder's cluster span
# changed every tree and left other wide leaves (runs 35 and 36). A leaf
# wider than the limit below is split instead at the widest gap between
# its sinks, along its longer side, and the far part gets a buffer of the
# same cell on the same parent net, at the middle of its sinks.
set leaf_span_um 200
set split_leaves 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $sinks] < 2} continue
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    if {max([$box dx], [$box dy]) <= $leaf_span_um * $dbu} continue

    set sinks [lsort -integer -index $axis $sinks]
    set widest 0
    set cut 1
    for {set index 1} {$index < [llength $sinks]} {incr index} {
        set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set far [lrange $sinks $cut end]
    set input [[$driver findITerm A] getNet]
    set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    incr split_leaves
    puts [format "clock: leaf %s spans %.1f um, %d of its %d sinks go to %s" [$net getName] \
        [expr {max([$box dx], [$box dy]) / double($dbu)}] [llength $far] [llength $sinks] [$twin getName]]
}
puts "clock: $split_leaves leaves split"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the two levels
# ----------------------------------------------------------------------------

# The partitions' flops follow their pins by the partition's own insertion.
# Each tap's registers and SRAMs are brought within the tap window of the
# partitions' flop mean by buffers at the tap's input, one at a time. Where
# a FIR tap comes later than that, the partition band's arms take the
# buffers instead. Each buffer adds to the insertion, so none is added
# inside the window.
proc flow::delay_stage {name iterms x y {cell ""}} {
    set inst [flow::clock_buffer $name $x $y [[lindex $iterms 0] getNet] $cell]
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

# Mean late arrival at each tap's registers and SRAMs
proc flow::tap_means {tap_of} {
    set sums {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $tap_of $name]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival]} continue
        set tap [dict get $tap_of $name]
        dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + $arrival}]
        dict incr counts $tap
    }
    set means {}
    dict for {tap sum} $sums { dict set means $tap [expr {$sum / [dict get $counts $tap]}] }
    return $means
}

proc flow::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock: net [$net getName] has no driver"
}

set tap_of {}
set tap_index 0
foreach tap $taps {
    foreach name [flow::clocked_below [lindex $tap 2]] {
        dict set tap_of [string map {\\ {}} $name] $tap_index
    }
    incr tap_index
}
set fir_taps [lsearch -all -exact -index 3 $taps fir]

lassign [flow::clock_arrivals] top_mean group_mean
dict for {tap mean} [flow::tap_means $tap_of] {
    puts [format "clock: tap %d mean %.3f ns before balance, partitions %.3f ns" $tap $mean $group_mean]
}

set arm_inputs [lmap name {clock_band_west_0 clock_band_east_0} { [$block findInst $name] findITerm A }]
for {set round 0} {$round < 8} {incr round} {
    lassign [flow::clock_arrivals] top_mean group_mean
    set means [flow::tap_means $tap_of]
    set latest [tcl::mathfunc::max {*}[lmap tap $fir_taps { expr {[dict exists $means $tap] ? [dict get $means $tap] : [continue]} }]]
    if {$latest - $group_mean < $flow::tap_window} break
    set_dont_touch [flow::delay_stage clock_arm_delay_$round $arm_inputs $centre_x [expr {$band_y - 5.44}]]
    estimate_parasitics -placement
}
puts [format "clock: %d delay buffers on the partition arms" $round]

# A stage is added only where the tap stays at or below the partitions'
# mean after it, since a top register later than every partition flop
# sets the insertion. The first stage's delay is taken as that of the
# partition arms' delay buffers until one is measured.
set added 0
set stage_delay $flow::tap_window
for {set tap 0} {$tap < [llength $taps]} {incr tap} {
    lassign [lindex $taps $tap] tap_x tap_y tap_net
    set tap_buffer [flow::driver_of $tap_net]
    for {set step 0} {$step < 16} {incr step} {
        lassign [flow::clock_arrivals] top_mean group_mean
        set means [flow::tap_means $tap_of]
        if {![dict exists $means $tap]} break
        set before [dict get $means $tap]
        if {$group_mean - $before < max($flow::tap_window, $stage_delay)} break
        set_dont_touch [flow::delay_stage clock_tap${tap}_delay_$step [list [$tap_buffer findITerm A]] \
            $tap_x [expr {$tap_y - 5.44}] $flow::delay_buffer]
        estimate_parasitics -placement
        set stage_delay [expr {[dict get [flow::tap_means $tap_of] $tap] - $before}]
        incr added
    }
    set means [flow::tap_means $tap_of]
    if {[dict exists $means $tap]} {
        puts [format "clock: tap %d mean %.3f ns against the partitions' %.3f ns" $tap [dict get $means $tap] $group_mean]
    }
}
puts [format "clock: %d delay buffers on the taps" $added]

detailed_placement
estimate_parasitics -placement
flow::clock_arrivals 1

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# Placement stitched the top's chains by place alone, so that neighbours
# on a chain often hang on different gated trees. In shift mode at
# ff_n40C_1v95 the shift links of the FIR lane's accumulator ring then took
# 492 hold buffers at the route stage (run 33). Each chain now walks its
# own flops leaf net by leaf net, always to the nearest flop left on the
# leaf and then to the nearest flop left anywhere, which took the leaf
# changes along the core chains from about 1,100 to 270 each for 17% more
# link length. A chain keeps its flops, its ports and its length.
proc flow::clock_leaf {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N} && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    error "clock: no clock net on [$inst getName]"
}

proc flow::leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [flow::clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

proc flow::chain_length_mm {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        lassign [flow::inst_centre $from] x0 y0
        lassign [flow::inst_centre $to] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {$length / $dbu / 1000.0}]
}

# From the chain's first flop, the nearest flop left on the same leaf net,
# or the nearest of all once the leaf has none left
proc flow::walk_by_leaf {flops} {
    if {![llength $flops]} { return {} }
    set left {}
    foreach inst $flops {
        dict lappend left [flow::clock_leaf $inst] [list $inst {*}[flow::inst_centre $inst]]
    }
    set current [list [lindex $flops 0] {*}[flow::inst_centre [lindex $flops 0]]]
    set leaf [flow::clock_leaf [lindex $flops 0]]
    set order {}
    while {1} {
        set entries [dict get $left $leaf]
        set entries [lsearch -all -inline -not -exact -index 0 $entries [lindex $current 0]]
        if {[llength $entries]} { dict set left $leaf $entries } else { dict unset left $leaf }
        lappend order [lindex $current 0]
        if {![dict size $left]} break

        lassign $current inst x y
        set candidates [expr {[dict exists $left $leaf] ? [list $leaf] : [dict keys $left]}]
        set best Inf
        foreach key $candidates {
            foreach entry [dict get $left $key] {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set next $entry
                    set next_leaf $key
                }
            }
        }
        set current $next
        set leaf $next_leaf
    }
    return $order
}

# Flops of a chain from scan_in to scan_out, traced back from scan_out
# through buffers, with the pin or port that reads the last flop. Placement
# can share the buffers behind the last flop between scan_out and that
# flop's own loads (run 54), so the reader is the deepest buffer input whose
# path to the port has no other load and no inversion. Reconnected any
# deeper, the new last flop also drove the old one's logic.
proc flow::trace_chain {port} {
    set block [ord::get_db_block]
    set output [$block findBTerm "scan_out\[$port\]"]
    set net [$output getNet]
    set reader [list port $output]
    set tail ""
    set flops {}
    set inverted 0
    set exclusive 1
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            if {"scan_in\[$port\]" ni $ports} { error "clock: chain $port reaches [$net getName] without a driver" }
            break
        }
        set inst [$driver getInst]
        set scan_input [$inst findITerm SCD]
        if {$scan_input ne "NULL"} {
            if {$inverted} { error "clock: chain $port inverts after [$inst getName]" }
            if {![llength $flops]} { set tail $reader }
            lappend flops $inst
            set net [$scan_input getNet]
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} $master]} {
            error "clock: chain $port passes [$inst getName] of $master"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "clock: chain $port passes [$inst getName] with no input A" }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1} { set exclusive 0 }
        if {$exclusive && !$inverted && ![llength $flops]} { set reader [list pin $input] }
        set net [$input getNet]
    }
    return [list [lreverse $flops] $tail]
}

for {set port $flow::core_chain_first} {$port <= $flow::fabric_chain} {incr port} {
    lassign [flow::trace_chain $port] flops tail
    set head [[[lindex $flops 0] findITerm SCD] getNet]

    # Falling-edge flops still lead, so that no lockup is needed
    set order {}
    foreach falling {1 0} {
        set members {}
        foreach inst $flops {
            if {[regexp {__s[a-z]*n_[0-9]+$} [[$inst getMaster] getName]] == $falling} { lappend members $inst }
        }
        lappend order {*}[flow::walk_by_leaf $members]
    }

    # A synchronizer's first stage must not end the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [flow::matches_any [[lindex $order $last] getName] $flow::sync_first]} { incr last -1 }
    if {$last < [llength $order] - 1} {
        set keep [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $keep
    }

    set links {}
    foreach inst $flops {
        set iterm [$inst findITerm SCD]
        lappend links [$iterm getNet]
        $iterm disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [flow::output_net $inst Q]
    }
    lassign $tail kind reader
    set old_tail [$reader getNet]
    $reader disconnect
    $reader connect $previous
    flow::remove_dead_drivers $old_tail
    foreach net [lsort -unique $links] {
        if {$net ne $head} { flow::remove_dead_drivers $net }
    }
    puts [format "clock: chain %d holds %d flops, %d leaf changes along it instead of %d, links %.1f mm instead of %.1f mm" \
        $port [llength $order] [flow::leaf_changes $order] [flow::leaf_changes $flops] \
        [flow::chain_length_mm $order] [flow::chain_length_mm $flops]]
}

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
