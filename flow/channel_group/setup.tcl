# ============================================================================
# setup.tcl : channel_group settings from floorplan to routing
# ============================================================================

foreach file {setup query stage report checks scan_swap scan_stitch route clock} {
    source flow/lib/$file.tcl
}

flow::begin channel_group

namespace eval flow {

    # ------------------------------------------------------------------------
    # Floorplan
    # ------------------------------------------------------------------------

    variable start_utilization 0.50
    # Four partitions and three 25 um channels span the top's SRAM rows
    # (3 x 683.1 um with two 60 um gaps and 25 um end columns), so each
    # core is 525 um wide
    variable core_width_um     525.0
    # Margins of two rows and twelve sites keep the die on the site grid
    variable core_space        {5.44 5.44 5.52 5.52}
    variable max_utilization   0.65
    variable tap_distance      14

    variable signal_layers     {met1 met4}
    variable pin_layer_ns      met2
    variable pin_layer_ew      met3

    # Each edge with the share of it that pins take, counted from its west
    # or south end, and the ports placed there
    variable pin_sides {
        north {{0.05 0.70} {core_clk core_rst_n phase_* bitstream* cfg_* rail_*
                            scan_en test_mode scan_in* scan_out*}}
        south {{0.10 0.90} {dac_code*}}
    }

    # Groups within an edge. The clock pin is fixed at the centre of the
    # north edge, where the top's H-tree ends.
    variable pin_groups {
        north {0.30 0.70} {core_rst_n phase_* bitstream* cfg_* rail_*}
        north {0.05 0.25} {scan_en test_mode scan_in* scan_out*}
    }
    variable clock_pin         core_clk

    variable ordered_buses     {dac_code*}

    # DAC output registers stay this close to the south edge
    variable dac_band_um       20.0

    variable macro_count       0
    variable macro_orients     {}
    variable macro_halo_um     0.0
    variable channel_um        0.0

    # ------------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------------

    variable power_net         VDD
    variable ground_net        VSS
    variable rail_width        0.48
    variable strap_layer       met4
    variable strap_width       1.60
    variable strap_pitch       54.40
    variable strap_offset      13.60

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    variable scan_enable        scan_en
    variable scan_enable_fanout 64
    variable scan_chains        2
    variable scan_stripe        10.88
    variable sync_first         {*stage1*}

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    variable place_density     0.62
    variable place_seed        1

    # The npc layer of these cells breaks npc.2 beside some neighbours, so
    # each keeps a site of plain fill on both sides
    variable padded_cells      {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------

    # The partition's share of the skew budget is 0.30 ns at the slow corner
    variable tree_corners      {ss_100C_1v60 ff_n40C_1v95}
    variable gate_cell         sky130_fd_sc_hd__sdlclkp_1
    variable strong_gate_cell  sky130_fd_sc_hd__sdlclkp_4
    variable tree_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                                sky130_fd_sc_hd__clkbuf_16}
    variable tree_root         sky130_fd_sc_hd__clkbuf_16
    variable tree_max_skew     0.25
    variable hold_margin       0.05

    # ------------------------------------------------------------------------
    # Routing
    # ------------------------------------------------------------------------

    # Global routing keeps a third of met1 for the detailed router's pin
    # access and gives met3 and met4 more room, where no pins lie
    variable route_adjustment  {met1 0.30 met2 0.20 met3 0.10 met4 0.10}
    variable route_hold_margin 0.10
    variable route_slew_margin 20
    variable diode_master      sky130_fd_sc_hd__diode_2
    variable antenna_margin    30

    # Decaps in every gap that takes one, plain fill in the rest
    lappend fillers sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 \
        sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12
}
