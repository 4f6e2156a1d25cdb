# ============================================================================
# setup.tcl : sooke_fgd macros, floorplan, grid and placement settings
# ============================================================================

foreach file {setup stage report query checks scan_swap scan_stitch route clock} {
    source flow/lib/$file.tcl
}

flow::begin sooke_fgd

namespace eval flow {

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    variable sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
    variable sram_kit     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
    variable sram_corner  TT_1p8V_25C

    # Gate area of every SRAM input in the run-time LEF, in um2. The macro's
    # transistor netlist gives 0.222 um2 on clk0 and 0.600 um2 on every
    # other input (make check-sram-gate-area), so this figure is the
    # stricter one.
    variable sram_gate_area 0.06

    variable partition_master channel_group
    variable partition_views  build/channel_group/views

    # ------------------------------------------------------------------------
    # Floorplan
    # ------------------------------------------------------------------------

    # Arrangement of the bands and SRAM rows, from south to north
    #   rows      partitions, partition band, south SRAM row in MX, FIR band,
    #             north SRAM row (releases 1.0 to 1.3)
    #   one_band  partitions, one logic band, south SRAM row, strip, north
    #             SRAM row, both rows in R0 (run sooke_fgd_52, which left
    #             the global route short of tracks and is not released)
    variable arrangement        rows

    # Margins of whole rows and sites keep the die on the site grid. With
    # one band the east margin is a site narrower, which brings the die
    # within its area goal without touching the rows.
    variable core_space         {5.44 2.72 5.52 5.52}
    if {$arrangement eq "one_band"} { set core_space {5.44 2.72 5.52 5.06} }
    variable signal_layers      {met1 met5}
    variable tap_distance       14
    variable min_row_um         14.0

    # Rows under the partitions for the south-edge port buffers
    variable port_strip_um      10.88

    variable partition_halo_um  5.0
    variable partition_channel  25.0

    variable sram_halo_um       10.0
    variable sram_gaps_um       {60.0 60.0}
    variable sram_column_um     25.0
    variable sram_channels_only 1
    variable tie_strip_um       10.0

    # The partition band holds the registers beside the partitions' north
    # pins and the cfg_ and rail_ wires along it, and keeps its least height,
    # set from its wire (run 26). The FIR band grows from its least height
    # until the top cells with scan and taps start at this share of the free
    # area, to the nearest percent. The specification's 45% did not route
    # (runs 15 to 18 and 20 to 27).
    variable partition_band_um  66.0
    variable fir_band_least_um  60.0
    variable start_utilization  0.33

    # Release 1.4 keeps the outline of release 1.3, whose FIR band stopped
    # growing at this height. Its clock gates and accumulator slots add top
    # cells, which would otherwise grow the band by five rows.
    variable fir_band_um        179.68

    # With one band, the partition and FIR band heights add up to the one
    # band, which grows until the start reaches 45% to the nearest percent
    # (153.90 um between halos). The strip between the SRAM rows holds six
    # cell rows for the north banks' write hold, address select and read
    # capture under their port 0 pins, and the north row's gaps and end
    # columns keep no cells.
    variable strip_um           16.32
    variable strip_banks        {0 2 4}
    variable north_gaps_open    1
    if {$arrangement eq "one_band"} {
        set start_utilization 0.45
        set north_gaps_open   0
        set fir_band_um       ""
    }

    # SRAM top edges sit this far above a multiple of the step, which routed
    # cleanly to port 1's north-edge pins; other offsets overflowed.
    variable sram_edge_step     6.9
    variable sram_edge_offset   0.8

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    variable pin_layer_ns       met2
    variable pin_layer_ew       met3

    # Head h's bitstreams and excitation leave by this channel mouth
    variable head_channel       {0 0 1 1 2 1 3 2}
    variable middle_channel     1

    # ------------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------------

    variable power_net          VDD
    variable ground_net         VSS
    variable rail_width         0.48

    # met4 straps every 81.6 um: the drop was 0.03% of the top's 2.0% share
    # at 40.8 um (run 19), and each strap's via stacks down to the rails
    # take met2 and met3 tracks along the bands
    variable band_strap_width   1.60
    variable band_strap_spacing 3.20
    variable band_strap_pitch   81.60
    variable band_strap_offset  2.00

    variable die_strap_width    3.20
    variable die_strap_spacing  3.20
    variable die_strap_pitch    40.80
    variable die_strap_offset   0.64

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    variable scan_enable        scan_en
    variable core_chain_first   8
    variable core_chains        3
    variable fabric_chain       11
    variable scan_stripe        10.88
    variable sync_first         {*stage1*}

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    variable place_density      0.65
    variable place_seed         1

    # Port 0's pins span this part of the SRAM's width, from its west edge.
    # Bank regions reach this far into the FIR band, and column regions are
    # this wide and half as tall.
    variable sram_port_from_um  80.0
    variable sram_port_to_um    531.0
    variable bank_region_um     10.88
    variable column_region_um   60.0
    variable lane_region_um     600.0

    # With one band, the width of the fence at its west end that holds the
    # AHB slave and bridge, and the trims' bit slices: their width, the
    # density of their boxes, and the first slice's west edge, where the
    # placer put the trims when free (run sooke_fgd_52). A slice spans two
    # tap steps, so that each of its rows keeps a whole piece between taps
    # for a scan flop.
    variable ahb_fence_um       56.5
    variable trim_slice_um      28.0
    variable trim_slice_density 0.60
    variable trim_slices_from_um 565.0

    # With one band, nets of at least this many loads get a spine with a
    # leaf buffer for each slice of the core's width
    variable spine_loads        1000
    variable spine_slice_um     150.0
    variable spine_buffer       sky130_fd_sc_hd__buf_8

    # With one band, the stream's output buffers at the strip's east end
    variable stream_port_buffer sky130_fd_sc_hd__buf_6

    # Highest cell density in the south SRAM gaps and 30 um of band rows
    # beside their mouths, during global placement
    variable gap_density        0.30
    variable gap_mouth_um       30.0

    # ------------------------------------------------------------------------
    # Global routing
    # ------------------------------------------------------------------------

    variable route_adjustment   {met1 0.45 met2 0.35 met3 0.10 met4 0.10 met5 0.10}
    variable route_hold_margin  0.10
    # On the routed database only true misses are padded; a margin of 0.10
    # took 989 buffers for 9 endpoints
    variable eco_hold_margin    0.0
    variable eco_clock_slew_ns  0.45
    variable route_slew_margin  20
    # Reroutes after the ECO's diodes lengthened SRAM address nets past the
    # SDC's slew limit of 0.5 ns (run 19), and a margin of 50% on every net
    # took 24,862 buffers, so the repairs hold the SRAM's address and mask
    # pins alone lower, through its run-time Liberty
    variable sram_pin_slew      0.35
    variable diode_master       sky130_fd_sc_hd__diode_2
    variable antenna_margin     30

    # The npc layer of these cells breaks npc.2 beside some neighbours, so
    # each keeps a site of plain fill on both sides
    variable padded_cells       {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

    # Decaps in every gap that takes one, plain fill in the rest
    lappend fillers sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 \
        sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12

    # ------------------------------------------------------------------------
    # Clock
    # ------------------------------------------------------------------------

    variable tree_corners       {ss_100C_1v60 ff_n40C_1v95}
    variable gate_cell          sky130_fd_sc_hd__sdlclkp_1
    variable strong_gate_cell   sky130_fd_sc_hd__sdlclkp_4
    variable trunk_buffer       sky130_fd_sc_hd__clkbuf_16
    variable trunk_step_um      900.0
    variable trunk_column_inset 25.0
    variable trunk_band_offset  40.0
    # The top's leaf trees and tap delay stages are waited on by the
    # partitions' longer path, so they take the smaller cells. With the
    # strongest cell in the list, the leaf trees and taps drew 4.9 mW.
    variable tree_root          sky130_fd_sc_hd__clkbuf_8
    variable tree_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    variable delay_buffer       sky130_fd_sc_hd__clkbuf_4
    variable tree_max_skew      0.15
    variable hold_margin        0.05

    # Gate cells, weakest first, with the load (fF) at which each reaches
    # 0.5 ns at ss_100C_1v60 from 0.22 ns and 150 ps at tt_025C_1v80 from
    # 0.10 ns (scripts/clock_slew_loads.py). A gate's first wire is taken at
    # the routed-wire margin over its half-perimeter, the most that layout
    # F of run 54 routed, at met3's 0.215 fF/um. The repairs size the
    # trees' buffers up to the largest buffer.
    variable gate_cells         {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    variable gate_slew_load {
        sky130_fd_sc_hd__sdlclkp_1 {ss  31.9 tt 14.1}
        sky130_fd_sc_hd__sdlclkp_2 {ss  61.4 tt 27.1}
        sky130_fd_sc_hd__sdlclkp_4 {ss 106.5 tt 46.8}
    }
    variable routed_wire_margin 1.4
    variable wire_ff_per_um     0.215
    variable largest_buffer     sky130_fd_sc_hd__buf_16

    # Top taps may differ from the partitions' flop mean by this much, the
    # plan's skew share of the top leaves and SRAM taps
    variable tap_window         0.15
    variable fir_taps           8
}

# Another placement seed keeps its databases in a folder of its own, so
# that a layout is judged on more than one seed
if {[info exists ::env(FLOW_SEED)]} {
    set flow::place_seed $::env(FLOW_SEED)
    set flow::build build/seeds/seed$::env(FLOW_SEED)/sooke_fgd
    file mkdir $flow::build $flow::build/reports $flow::build/logs
}

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Run-time copies of the SRAM views. Every input pin of the LEF gets a gate
# area, which the kit leaves out, so that antenna repair sees the nets into
# the macro. The Liberty's 0.04 ns limit on the address and mask pins, which
# no cell meets and which stops design repair at the slow corner, becomes
# the repairs' own limit below the SDC's 0.5 ns, so that the routes after
# the last repair leave those pins within the SDC's limit.
proc flow::sram_views {} {
    variable sram_master
    variable sram_kit
    variable sram_corner
    set folder $flow::build/views
    file mkdir $folder

    set lef $folder/$sram_master.lef
    set in [open $sram_kit/lef/$sram_master.lef]
    set text [read $in]
    close $in
    regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $flow::sram_gate_area ;" text
    set out [open $lef w]
    puts -nonewline $out $text
    close $out

    set lib $folder/${sram_master}_$sram_corner.lib
    set in [open $sram_kit/lib/${sram_master}_$sram_corner.lib]
    set text [read $in]
    close $in
    regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text "\\1$flow::sram_pin_slew\\2" text
    set out [open $lib w]
    puts -nonewline $out $text
    close $out

    return [list $lef $lib]
}

# Macro views, read after the kit. The partition has a view for each corner,
# and the SRAM's typical view serves every corner.
proc flow::read_macros {{with_lef 1}} {
    variable macro_liberty
    lassign [flow::sram_views] sram_lef sram_lib
    if {$with_lef} {
        read_lef $sram_lef
        read_lef $flow::partition_views/$flow::partition_master.lef
    }
    read_liberty $sram_lib
    foreach corner $flow::corners {
        set files [list $sram_lib]
        set partition_lib $flow::partition_views/${flow::partition_master}_$corner.lib
        read_liberty $partition_lib
        lappend files $partition_lib
        dict set macro_liberty $corner $files
    }
}

# Scenes time the macros too
if {[info commands flow::cell_library_name] eq ""} {
    rename flow::library_name flow::cell_library_name
}
proc flow::library_name {corner} {
    set names [list [flow::cell_library_name $corner]]
    if {[info exists flow::macro_liberty] && [dict exists $flow::macro_liberty $corner]} {
        lappend names {*}[dict get $flow::macro_liberty $corner]
    }
    return $names
}

proc flow::open_top_netlist {netlist} {
    flow::read_kit
    flow::read_macros
    read_verilog $netlist
    link_design $flow::block
}

proc flow::open_top_stage {stage} {
    flow::read_kit 0
    flow::read_macros 0
    read_db $flow::build/$stage.odb
}

# ----------------------------------------------------------------------------
# Routing demand across the FIR band
# ----------------------------------------------------------------------------

# Nets whose guides cross a vertical cut through the logic band that holds
# the FIR engine, by layer, at the busiest of the cuts taken every 10 um,
# against the tracks that cross the band. With one band that is the band
# between the partitions and the south SRAM row, otherwise the FIR band
# between the rows with its SRAM halos. The rows are told apart by height.
proc flow::report_cut_demand {guide_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set partition_top -Inf
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $flow::partition_master} {
            set partition_top [expr {max($partition_top, [$box yMax])}]
        }
        if {[[$inst getMaster] getName] ne $flow::sram_master} continue
        lappend rows [$box yMin] [$box yMax]
    }
    set south_y [tcl::mathfunc::min {*}$rows]
    set north_y [tcl::mathfunc::max {*}[lmap {low high} $rows { set low }]]
    set south_top [tcl::mathfunc::min {*}[lmap {low high} $rows { expr {$low == $south_y ? $high : [continue]} }]]
    if {$flow::arrangement eq "one_band"} {
        set north_y [expr {$south_y - int($flow::sram_halo_um * $dbu)}]
        set south_top [expr {$partition_top + int($flow::partition_halo_um * $dbu)}]
    }
    set core [$block getCoreArea]
    set step [expr {10 * $dbu}]
    set cuts {}
    for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} { lappend cuts $x }

    set layers {met1 met3 met5}
    set in [open $guide_file]
    set net ""
    while {[gets $in line] >= 0} {
        if {$line eq "("} { set crossed {}; continue }
        if {$line eq ")"} {
            foreach key [lsort -unique $crossed] { dict incr demand $key }
            continue
        }
        if {[llength $line] == 1} { set net $line; continue }
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni $layers || $y1 <= $south_top || $y0 >= $north_y} continue
        foreach x $cuts {
            if {$x > $x0 && $x < $x1} { lappend crossed [list $x $layer] }
        }
    }
    close $in

    set busiest 0
    set busiest_x 0
    foreach x $cuts {
        set total 0
        foreach layer $layers {
            if {[dict exists $demand [list $x $layer]]} { incr total [dict get $demand [list $x $layer]] }
        }
        if {$total > $busiest} { set busiest $total; set busiest_x $x }
    }
    set span [expr {($north_y - $south_top) / double($dbu)}]
    puts [format "route: band cut at x = %.0f um, span %.2f um, %d nets" [expr {$busiest_x / double($dbu)}] $span $busiest]
    set tech [[ord::get_db] getTech]
    foreach layer $layers {
        set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
        set key [list $busiest_x $layer]
        set nets [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
        puts [format "route: %s %5d nets on %5d tracks" $layer $nets [expr {int($span / $pitch)}]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals of both levels
# ----------------------------------------------------------------------------

# The partition's own insertion at a corner, from the max_clock_tree_path
# arc of its timing view at the slew on its clock pin, or from the
# min_clock_tree_path arc for its earliest flop
proc flow::view_insertion {corner slew {kind max}} {
    set in [open $flow::partition_views/${flow::partition_master}_$corner.lib]
    set text [read $in]
    close $in
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
        error "clock: no ${kind}_clock_tree_path arc in the $corner view"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $slews $index [expr {$index + 1}]] s0 s1
    lassign [lrange $values $index [expr {$index + 1}]] v0 v1
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Late arrival of core_clk at every register and SRAM clock pin of the top,
# and at the partitions' flops through their pins and own insertion, at the
# first corner loaded. A partition's flops span its view's two arcs, and
# their mean is taken midway. Returns {top_mean partition_mean earliest
# latest}.
proc flow::clock_arrivals {{verbose 0}} {
    set corner [lindex $flow::corners 0]
    set top {}
    set srams {}
    set groups {}
    set group_ends {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $flow::partition_master} {
            set slew [get_property $pin slew_max_rise]
            set inside [flow::view_insertion $corner $slew]
            set inside_min [flow::view_insertion $corner $slew min]
            lappend groups [expr {$arrival + ($inside + $inside_min) / 2}]
            lappend group_ends [expr {$arrival + $inside_min}] [expr {$arrival + $inside}]
            if {$verbose} {
                puts [format "clock: %-10s pin %6.3f ns, slew %5.3f ns, own %5.3f to %5.3f ns, flops %6.3f to %6.3f ns" \
                    [get_full_name [get_cells -of_objects $pin]] $arrival $slew $inside_min $inside \
                    [expr {$arrival + $inside_min}] [expr {$arrival + $inside}]]
            }
        } elseif {$master eq $flow::sram_master} {
            lappend srams $arrival
            if {$verbose} { puts [format "clock: %-36s %6.3f ns" [get_full_name $pin] $arrival] }
        } else {
            lappend top $arrival
        }
    }
    set all [concat $top $srams $group_ends]
    set top_mean [expr {[tcl::mathop::+ {*}[concat $top $srams]] / ([llength $top] + [llength $srams])}]
    set group_mean [expr {[tcl::mathop::+ {*}$groups] / [llength $groups]}]
    set earliest [tcl::mathfunc::min {*}$all]
    set latest [tcl::mathfunc::max {*}$all]
    if {$verbose} {
        puts [format "clock: %s top registers %.3f to %.3f ns (mean %.3f), SRAMs %.3f to %.3f ns" $corner \
            [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
        puts [format "clock: %s both levels %.3f to %.3f ns, skew %.3f ns" $corner $earliest $latest [expr {$latest - $earliest}]]
    }
    return [list $top_mean $group_mean $earliest $latest]
}

# ----------------------------------------------------------------------------
# Fill beside the padded cells
# ----------------------------------------------------------------------------

# The padding sites of the padded cells get plain fill, since a decap
# there would break npc.2 as other cells do
proc flow::pad_fill {} {
    set block  [ord::get_db_block]
    set spacer [[ord::get_db] findMaster [lindex $flow::fillers 0]]
    set taken  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $flow::padded_cells} continue
        set box [$inst getBBox]
        foreach x [list [expr {[$box xMin] - [$spacer getWidth]}] [$box xMax]] {
            if {[dict exists $taken $x,[$box yMin]]} continue
            set row_found 0
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box yMin] == [$box yMin] && $x >= [$row_box xMin] && $x + [$spacer getWidth] <= [$row_box xMax]} {
                    set row_found 1
                    break
                }
            }
            if {!$row_found} continue
            dict set taken $x,[$box yMin] 1
            set fill [odb::dbInst_create $block $spacer PAD_FILL_[dict size $taken]]
            $fill setOrient [$inst getOrient]
            $fill setLocation $x [$box yMin]
            $fill setPlacementStatus PLACED
        }
    }
}
