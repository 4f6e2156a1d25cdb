# ============================================================================
# floorplan.tcl : sooke_fgd outline, macro rows, keep-outs and pins
# ============================================================================

source flow/sooke_fgd/setup.tcl

puts "floorplan: arrangement $flow::arrangement"

flow::open_top_netlist $flow::build/1_synth.v
flow::read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc flow::up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc flow::down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $flow::partition_master} {
        lappend partitions [$inst getName]
    } elseif {$name eq $flow::sram_master && [regexp {u_bank([0-9]+)\.} [$inst getName] -> bank]} {
        dict set banks $bank [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4 || [dict size $banks] != 6} {
    error "floorplan: expected 4 partitions and 6 SRAMs, found [llength $partitions] and [dict size $banks]"
}

set partition [$db findMaster $flow::partition_master]
set sram      [$db findMaster $flow::sram_master]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sram_width       [expr {[$sram getWidth] / double($dbu)}]
set sram_height      [expr {[$sram getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
    set site_master [$lib findSite $flow::site]
    if {$site_master ne "NULL"} break
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes first, so that the bands are sized for the scan flops
flow::scan_swap $flow::scan_enable

proc flow::top_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}
set cells [flow::top_cell_area]

# ----------------------------------------------------------------------------
# Width
# ----------------------------------------------------------------------------

lassign $flow::core_space space_bottom space_top space_left space_right
set core_left   $space_left
set core_bottom $space_bottom

# Partition pitch on the met4 track step, so that the partitions' pins land
# on the top's tracks
set track_step      0.92
set partition_pitch [flow::down [expr {$partition_width + $flow::partition_channel}] $track_step]
set channel         [expr {$partition_pitch - $partition_width}]
set partition_row   [expr {3 * $partition_pitch + $partition_width}]

# The SRAM rows keep their gaps, and any width that the partitions add goes
# into the two end columns. Rows there are free area that the FIR band,
# short of horizontal tracks, would otherwise get.
set sram_gaps   [lmap gap $flow::sram_gaps_um { flow::down $gap $site_width }]
set sram_row_least [expr {3 * $sram_width + [tcl::mathop::+ {*}$flow::sram_gaps_um] + 2 * $flow::sram_column_um}]
set core_width  [flow::up [expr {max($partition_row, $sram_row_least)}] $site_width]
set core_right  [expr {$core_left + $core_width}]
set sram_row    [expr {3 * $sram_width + [tcl::mathop::+ {*}$sram_gaps]}]
set sram_left   [flow::down [expr {$core_left + ($core_width - $sram_row) / 2}] $site_width]

proc flow::sram_column_x {column} {
    global sram_left sram_width sram_gaps
    return [expr {$sram_left + $column * $sram_width + [tcl::mathop::+ 0.0 {*}[lrange $sram_gaps 0 [expr {$column - 1}]]]}]
}

# A core wider than the partition row keeps the row in its middle, on the
# met4 track step
set partition_left [expr {$core_left + [flow::down [expr {($core_width - $partition_row) / 2}] $track_step]}]

set partition_y   [flow::up [expr {$core_bottom + $flow::port_strip_um + $flow::partition_halo_um}] $row_height]
set partition_top [expr {$partition_y + $partition_height}]

# ----------------------------------------------------------------------------
# Height from the start utilization
# ----------------------------------------------------------------------------

# SRAM top edges sit on the step's offset
proc flow::sram_top {floor} {
    set step   $flow::sram_edge_step
    set offset $flow::sram_edge_offset
    return [expr {[flow::up [expr {$floor - $offset}] $step] + $offset}]
}

# Stack above the partitions for a pair of band heights: south SRAM row,
# FIR band, north SRAM row and tie-off strip. With one band, both bands lie
# below the south row, and the rows stand a strip apart.
proc flow::stack {partition_band fir_band} {
    global partition_top sram_height core_bottom row_height
    if {$flow::arrangement eq "one_band"} {
        set south_top [flow::sram_top [expr {$partition_top + $flow::partition_halo_um + $partition_band \
            + $fir_band + $flow::sram_halo_um + $sram_height}]]
        set north_top [flow::sram_top [expr {$south_top + 2 * $flow::sram_halo_um + $flow::strip_um + $sram_height}]]
    } else {
        set south_top [flow::sram_top [expr {$partition_top + $flow::partition_halo_um + $partition_band \
            + $flow::sram_halo_um + $sram_height}]]
        set north_top [flow::sram_top [expr {$south_top + 2 * $flow::sram_halo_um + $fir_band + $sram_height}]]
    }
    set core_top  [expr {$core_bottom + [flow::up [expr {$north_top + $flow::tie_strip_um - $core_bottom}] $row_height]}]
    return [list [expr {$south_top - $sram_height}] [expr {$north_top - $sram_height}] $core_top]
}

proc flow::box {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {int(round($x0 * $dbu))}] [expr {int(round($y0 * $dbu))}] \
                 [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}]]
}

# Keep-outs in database units: each partition with its halo, the plain
# channels and the row of partitions up to the halo's top, and each SRAM with
# its halo
proc flow::keep_outs {south_y north_y} {
    global partition_left partition_pitch partition_width partition_y partition_top channel
    global sram_width sram_height
    set halo $flow::partition_halo_um
    set boxes {}
    for {set index 0} {$index < 4} {incr index} {
        set x [expr {$partition_left + $index * $partition_pitch}]
        lappend boxes [flow::box [expr {$x - $halo}] [expr {$partition_y - $halo}] \
            [expr {$x + $partition_width + $halo}] [expr {$partition_top + $halo}]]
        if {$index < 3} {
            lappend boxes [flow::box [expr {$x + $partition_width}] [expr {$partition_y - $halo}] \
                [expr {$x + $partition_width + $channel}] [expr {$partition_top + $halo}]]
        }
    }
    set halo $flow::sram_halo_um
    for {set column 0} {$column < 3} {incr column} {
        set x [flow::sram_column_x $column]
        foreach y [list $south_y $north_y] {
            lappend boxes [flow::box [expr {$x - $halo}] [expr {$y - $halo}] \
                [expr {$x + $sram_width + $halo}] [expr {$y + $sram_height + $halo}]]
        }
    }
    return $boxes
}

# Area in um2 of the rows that flow::cut_rows_around leaves, worked out
# before the rows exist
proc flow::row_area {keep_outs core_top} {
    global core_left core_right core_bottom row_height site_width
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {int(round($site_width * $dbu))}]
    set rise [expr {int(round($row_height * $dbu))}]
    set least [expr {int(round($flow::min_row_um * $dbu))}]
    set area 0
    for {set y [expr {int(round($core_bottom * $dbu))}]} {$y + $rise <= int(round($core_top * $dbu))} {incr y $rise} {
        set pieces [list [list [expr {int(round($core_left * $dbu))}] [expr {int(round($core_right * $dbu))}]]]
        foreach keep_out $keep_outs {
            lassign $keep_out kx0 ky0 kx1 ky1
            if {$y + $rise <= $ky0 || $y >= $ky1} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$x1 <= $kx0 || $x0 >= $kx1} { lappend kept $piece; continue }
                set left_sites [expr {($kx0 - $x0) / $step}]
                if {$left_sites * $step >= $least} { lappend kept [list $x0 [expr {$x0 + $left_sites * $step}]] }
                set start [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}]
                set right_sites [expr {($x1 - $start) / $step}]
                if {$right_sites * $step >= $least} { lappend kept [list $start [expr {$start + $right_sites * $step}]] }
            }
            set pieces $kept
        }
        foreach piece $pieces { incr area [expr {([lindex $piece 1] - [lindex $piece 0]) * $rise}] }
    }
    return [expr {$area / double($dbu) / $dbu}]
}

# Free area as the specification defines it: the core less the union of
# the keep-outs, in um2
proc flow::free_area {keep_outs core_top} {
    global core_left core_right core_bottom
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [flow::box $core_left $core_bottom $core_right $core_top]
    lassign $core cx0 cy0 cx1 cy1
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        lappend xs [expr {max($cx0, min($cx1, $x0))}] [expr {max($cx0, min($cx1, $x1))}]
        lappend ys [expr {max($cy0, min($cy1, $y0))}] [expr {max($cy0, min($cy1, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set kept 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set covered 0
            foreach keep_out $keep_outs {
                lassign $keep_out x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} { set covered 1; break }
            }
            if {!$covered} { set kept [expr {$kept + double($xb - $xa) * ($yb - $ya)}] }
        }
    }
    return [expr {$kept / $dbu / $dbu}]
}

# Routing channels beside the SRAM rows, in database units: the south row's
# gaps and end columns, from its south halo to its north one, and the north
# row's end columns. With sram_channels_only they keep no cells and no taps.
# The north row's gaps lead only to the tie-off strip, so they keep their
# cells, which reach the FIR band on their own vertical tracks. With one
# band they face no logic band, and the whole north row may be blocked.
proc flow::channel_boxes {south_y north_y} {
    global core_bottom core_left core_right row_height sram_height sram_left sram_row
    set y0 [expr {$core_bottom + [flow::down [expr {$south_y - $flow::sram_halo_um - $core_bottom}] $row_height]}]
    set y1 [expr {$core_bottom + [flow::up [expr {$south_y + $sram_height + $flow::sram_halo_um - $core_bottom}] $row_height]}]
    set boxes [list [flow::box $core_left $y0 $core_right $y1]]
    set y0 [expr {$core_bottom + [flow::down [expr {$north_y - $flow::sram_halo_um - $core_bottom}] $row_height]}]
    set y1 [expr {$core_bottom + [flow::up [expr {$north_y + $sram_height - $core_bottom}] $row_height]}]
    if {$flow::arrangement eq "one_band" && !$flow::north_gaps_open} {
        lappend boxes [flow::box $core_left $y0 $core_right $y1]
    } else {
        lappend boxes [flow::box $core_left $y0 $sram_left $y1]
        lappend boxes [flow::box [expr {$sram_left + $sram_row}] $y0 $core_right $y1]
    }
    return $boxes
}

# Taps stand a tap step apart, with alternate rows offset by half a step
set tap [$db findMaster $flow::tap_master]
set tap_step  [flow::down $flow::tap_distance $site_width]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2 * $tap_step)}]

set partition_band $flow::partition_band_um
set fir_band $flow::fir_band_least_um
while 1 {
    lassign [flow::stack $partition_band $fir_band] south_y north_y core_top
    set keep_outs [flow::keep_outs $south_y $north_y]
    set rows  [flow::row_area $keep_outs $core_top]
    set free  [flow::free_area $keep_outs $core_top]
    set tapped $rows
    if {$flow::sram_channels_only} {
        set tapped [flow::row_area [concat $keep_outs [flow::channel_boxes $south_y $north_y]] $core_top]
    }
    set start [expr {($cells + $tap_share * $tapped) / $free}]
    puts [format "floorplan: FIR band %.2f um, rows %.0f um2, free area %.0f um2, start %.1f%%" \
        $fir_band $rows $free [expr {100 * $start}]]
    if {$flow::fir_band_um ne ""} {
        if {$fir_band >= $flow::fir_band_um - 0.01} break
    } elseif {round(100 * $start) <= round(100 * $flow::start_utilization)} {
        break
    }
    set fir_band [expr {$fir_band + $row_height}]
}
set south_top [expr {$south_y + $sram_height}]
set north_top [expr {$north_y + $sram_height}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_height [expr {$core_top - $core_bottom}]
set die_right   [expr {$core_right + $space_right}]
set die_top     [expr {$core_top + $space_top}]

initialize_floorplan -site $flow::site \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $flow::platform/make_tracks.tcl
set_routing_layers -signal [join $flow::signal_layers -]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, channels %.2f um, SRAM gaps %s um" \
    $die_right $die_top $core_width $core_height $channel [join $sram_gaps " and "]]
puts [format "floorplan: partition band %.2f um, FIR band %.2f um between halos, partition row from x = %.2f um" \
    [expr {$south_y - $flow::sram_halo_um - $partition_top - $flow::partition_halo_um}] \
    [expr {$north_y - $south_top - 2 * $flow::sram_halo_um}] $partition_left]
puts [format "floorplan: die area %.0f um2" [expr {$die_right * $die_top}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# West to east along the south edge, u_group0 at the west end
set index 0
foreach name $partitions {
    set x [expr {$partition_left + $index * $partition_pitch}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    incr index
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Column c holds banks 2c (north row) and 2c + 1 (south row), so that each
# partition's rail words go to the columns nearest it. The south row is
# mirrored so that port 0 of every SRAM faces the FIR band. With one band,
# both rows face south, the north row's port 0 onto the strip.
set south_orient [expr {$flow::arrangement eq "one_band" ? "R0" : "MX"}]
dict for {bank name} $banks {
    set column [expr {$bank / 2}]
    set x [flow::sram_column_x $column]
    if {$bank % 2 == 0} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation $south_orient -exact
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

# Rows are cut around every keep-out, and pieces shorter than a tap step go,
# since they would get no tap.
proc flow::cut_rows_around {keep_outs min_width} {
    set block [ord::get_db_block]
    foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
            if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1} continue
            set site [$row getSite]
            set step [$site getWidth]
            set name [$row getName]
            set orient [$row getOrient]
            set y [$box yMin]
            set x0 [$box xMin]
            set x1 [$box xMax]
            odb::dbRow_destroy $row
            set left_sites [expr {($kx0 - $x0) / $step}]
            if {$left_sites * $step >= $min_width} {
                odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left_sites $step
            }
            set start [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}]
            set right_sites [expr {($x1 - $start) / $step}]
            if {$right_sites * $step >= $min_width} {
                odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right_sites $step
            }
        }
    }
}
flow::cut_rows_around [flow::keep_outs $south_y $north_y] [expr {int(round($flow::min_row_um * $dbu))}]

# The channels also get hard blockages, so that repair buffers stay out of
# them too.
for {set index 0} {$index < 3} {incr index} {
    set x0 [expr {$partition_left + $index * $partition_pitch + $partition_width}]
    create_blockage -region [list $x0 $partition_y [expr {$x0 + $channel}] $partition_top]
}

tapcell -distance $flow::tap_distance -tapcell_master $flow::tap_master

# The channels beside the SRAM rows keep their rows, so that the rows span
# the core, but get hard blockages and lose their taps, so that they stay
# routing channels. Logic placed there filled the vertical
# tracks that the wires between the two bands need, and 427 repair buffers
# behind a soft blockage left 51,112 router violations. Each blockage ends
# on a row edge, so that no row is blocked in part. Above the north row's
# top edge the end columns stay open for the clock's pin buffer and the
# stream pins' buffers.
if {$flow::sram_channels_only} {
    set channel_boxes [flow::channel_boxes $south_y $north_y]
    foreach channel_box $channel_boxes {
        create_blockage -region [lmap value $channel_box { expr {$value / double($dbu)} }]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow::tap_master} continue
        set box [$inst getBBox]
        foreach channel_box $channel_boxes {
            lassign $channel_box x0 y0 x1 y1
            if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    # A row beside a blocked one has lost the taps of the row that shares
    # its well, and the cells at the ends of its pieces were up to 27.6 um
    # from a tap at sign-off (limit 15 um). Those rows, and any open piece
    # without a tap, get a tap at least every tap step.
    set tap [$db findMaster $flow::tap_master]
    set step [expr {int(round($tap_step * $dbu))}]
    set site [expr {int(round($site_width * $dbu))}]
    set taps_at {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap} continue
        dict lappend taps_at [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set blocked 0
        set beside 0
        foreach channel_box $channel_boxes {
            lassign $channel_box x0 y0 x1 y1
            set across [expr {[$box xMax] > $x0 && [$box xMin] < $x1}]
            if {$across && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set blocked 1 }
            if {$across && ([$box yMin] == $y1 || [$box yMax] == $y0)} { set beside 1 }
        }
        if {$blocked} continue
        set present [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}]
        set mine [lmap x $present { expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]} }]
        if {!$beside && [llength $mine]} continue
        set last [expr {[$box xMax] - [$tap getWidth]}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            set place [expr {min($x, $last)}]
            set place [expr {[$box xMin] + (($place - [$box xMin]) / $site) * $site}]
            set near 0
            foreach other $mine {
                if {abs($other - $place) <= $step / 2} { set near 1 }
            }
            if {$near} continue
            set inst [odb::dbInst_create $block $tap TAP_OPEN_ROW_$added]
            $inst setOrient [$row getOrient]
            $inst setLocation $place [$box yMin]
            $inst setPlacementStatus FIRM
            lappend mine $place
            incr added
        }
    }
    puts "floorplan: $removed taps removed from the SRAM rows' channels, $added added in the open rows beside them"
}

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set area [flow::top_cell_area]
puts [format "floorplan: rows hold %.0f um2, top cells %.0f um2 with scan and taps (%.1f%%)" \
    $free $area [expr {100 * $area / $free}]]

# ----------------------------------------------------------------------------
# Pins: analog front end, south edge
# ----------------------------------------------------------------------------

# Each DAC code pin lies straight below the partition pin that drives it
proc flow::partition_pin_x {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $flow::partition_master]} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        }
    }
    error "floorplan: $port reaches no partition pin"
}

foreach port [get_ports {afe_dac_code[*]}] {
    set name [get_name $port]
    place_pin -pin_name $name -layer $flow::pin_layer_ns -location [list [flow::partition_pin_x $name] 0] \
        -force_to_die_boundary
}

# Bitstreams and excitation of each head at a channel mouth, the strobe and
# the tone at the middle one
set mouth_ports {}
for {set head 0} {$head < 4} {incr head} {
    set channel_index [dict get $flow::head_channel $head]
    for {set axis 0} {$axis < 3} {incr axis} {
        dict lappend mouth_ports $channel_index "afe_bitstream\[[expr {3 * $head + $axis}]\]"
    }
    dict lappend mouth_ports $channel_index "afe_excitation\[$head\]"
}
dict lappend mouth_ports $flow::middle_channel afe_modulator_strobe afe_refcoil_drive

set pin_step [expr {4 * 0.46}]
dict for {channel_index names} $mouth_ports {
    set centre [expr {$partition_left + $channel_index * $partition_pitch + $partition_width + $channel / 2}]
    set first [expr {$centre - ([llength $names] - 1) * $pin_step / 2}]
    set index 0
    foreach name [lsort -command flow::by_bit $names] {
        set x [expr {[flow::down [expr {$first + $index * $pin_step}] 0.46] + 0.23}]
        place_pin -pin_name $name -layer $flow::pin_layer_ns -location [list $x 0] -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# Pins: clock, reset and stream, north edge's east end
# ----------------------------------------------------------------------------

# The core clock takes the last track before the northeast corner, where the
# trunk starts.
set clock_x [expr {[flow::down [expr {$core_right - 2.0}] 0.46] + 0.23}]
place_pin -pin_name core_clk -layer $flow::pin_layer_ns -location [list $clock_x $die_top] -force_to_die_boundary

# The stream pins take every second met2 track over the east column, and
# reach over the SRAM's halo and edge as far as they need
set stream_ports [lmap port [get_ports {core_rst_n pkt_*}] { get_name $port }]
set stream_end   [expr {$core_right - 4.0}]
set stream_start [expr {min($sram_left + $sram_row + $flow::sram_halo_um, $stream_end - 1.2 * [llength $stream_ports] * 0.92)}]
set_io_pin_constraint -pin_names $stream_ports -region [format "top:%.2f-%.2f" $stream_start $stream_end]

# ----------------------------------------------------------------------------
# Pins: AHB-Lite and test, west edge
# ----------------------------------------------------------------------------

# AHB pins face the FIR band's west end, and the test pins face the
# partition band, where the partition chains start and end.
# With one band, the test pins take its lowest 36 um and the AHB pins the
# span above them.
set ahb_ports [lmap port [get_ports {h*}] { get_name $port }]
set ahb_span [expr {[llength $ahb_ports] * 2 * 0.68}]
set band_low  [expr {$partition_top + $flow::partition_halo_um}]
set test_high [expr {$south_y - $flow::sram_halo_um}]
set fir_centre [expr {($south_top + $north_y) / 2}]
if {$flow::arrangement eq "one_band"} {
    set test_high [expr {$band_low + 36.0}]
    set fir_centre [expr {$test_high + 2.0 + $ahb_span / 2}]
}
set_io_pin_constraint -pin_names $ahb_ports -region [format "left:%.2f-%.2f" \
    [expr {$fir_centre - $ahb_span / 2}] [expr {$fir_centre + $ahb_span / 2}]]

set test_ports [lmap port [get_ports {scan_* test_mode}] { get_name $port }]
set_io_pin_constraint -pin_names $test_ports -region [format "left:%.2f-%.2f" $band_low $test_high]

place_pins -hor_layers $flow::pin_layer_ew -ver_layers $flow::pin_layer_ns

flow::save_stage 2_floorplan
