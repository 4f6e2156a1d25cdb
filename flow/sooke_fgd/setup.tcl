# ============================================================================
# setup.tcl : sooke_fgd macros, floorplan, grid and placement settings
# ============================================================================

foreach file {setup stage report query checks scan_swap scan_stitch} {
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

    variable partition_master channel_group
    variable partition_views  build/channel_group/views

    # ------------------------------------------------------------------------
    # Floorplan
    # ------------------------------------------------------------------------

    # Margins of two rows and twelve sites keep the die on the site grid
    variable core_space         {5.44 5.44 5.52 5.52}
    variable signal_layers      {met1 met5}
    variable tap_distance       14
    variable min_row_um         14.0

    # Rows under the partitions for the south-edge port buffers
    variable port_strip_um      10.88

    variable partition_halo_um  5.0
    variable partition_channel  25.0
    variable partition_band_um  80.0

    variable sram_halo_um       10.0
    variable sram_gap_um        60.0
    variable sram_column_um     60.0
    variable fir_band_um        120.0
    variable tie_strip_um       10.0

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

    variable band_strap_width   1.60
    variable band_strap_spacing 3.20
    variable band_strap_pitch   40.80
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

    variable place_density      0.55
    variable place_seed         1

    # ------------------------------------------------------------------------
    # Clock
    # ------------------------------------------------------------------------

    variable tree_corners       {ss_100C_1v60 ff_n40C_1v95}
    variable trunk_buffer       sky130_fd_sc_hd__clkbuf_16
    variable trunk_step_um      350.0
    variable trunk_column_inset 25.0
    variable trunk_band_offset  40.0
    variable tree_root          sky130_fd_sc_hd__clkbuf_16
    variable tree_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    variable tree_max_skew      0.15
    variable hold_margin        0.05
}

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Run-time copies of the SRAM views. Every input pin of the LEF gets a gate
# area, which the kit leaves out, so that antenna repair sees the nets into
# the macro. The Liberty loses the 0.04 ns limit on the address and mask
# pins, which stops design repair at the slow corner; the SDC holds those
# pins to the design's limit instead.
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
    regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
    set out [open $lef w]
    puts -nonewline $out $text
    close $out

    set lib $folder/${sram_master}_$sram_corner.lib
    set in [open $sram_kit/lib/${sram_master}_$sram_corner.lib]
    set text [read $in]
    close $in
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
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
