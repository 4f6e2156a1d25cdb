# ============================================================================
# pdn.tcl : sooke_fgd power grid over bands, columns and macros
# ============================================================================

source flow/sooke_fgd/setup.tcl

flow::open_top_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Cells, SRAMs (vccd1, vssd1) and partitions join the same two nets
add_global_connection -net $flow::power_net  -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net $flow::ground_net -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect

set_voltage_domain -name CORE -power $flow::power_net -ground $flow::ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met4 straps come in pairs at a pitch that puts one pair in every SRAM gap
# and end column. met5 straps cross the whole die, also in pairs, and the
# first pair lies over the port strip under the partitions. Their ends on
# the west and east edges become the supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $flow::rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $flow::band_strap_width \
    -spacing $flow::band_strap_spacing -pitch $flow::band_strap_pitch -offset $flow::band_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $flow::die_strap_width \
    -spacing $flow::die_strap_spacing -pitch $flow::die_strap_pitch -offset $flow::die_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM rings and the partition straps are on met4, so the die straps
# join them with via4 alone.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $flow::sram_master \
    -halo $flow::sram_halo_um -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $flow::partition_master \
    -halo $flow::partition_halo_um -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}

pdngen

check_power_grid -net $flow::power_net -floorplanning
check_power_grid -net $flow::ground_net -floorplanning

flow::save_stage 2_pdn
