# ============================================================================
# floorplan.tcl : channel_group outline, grid, pins and scan flops
# ============================================================================

source flow/channel_group/setup.tcl

flow::open_netlist $flow::build/1_synth.v
flow::read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops are swapped before the outline is sized, so that the start
# utilization counts the scan flops that the partition will carry.
flow::scan_swap $flow::scan_enable

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [flow::cell_area] cell_count scan_area
set site_master [flow::find_site $flow::site]
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

set core_area [expr {$scan_area / $flow::start_utilization}]
set sites [expr {int(ceil($flow::core_width_um / $site_width))}]
set rows  [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
puts [format "floorplan: %d cells, %.0f um2 with scan, core %d rows of %d sites" $cell_count $scan_area $rows $sites]

initialize_floorplan -site $flow::site -rows $rows -sites $sites -core_space $flow::core_space
source $flow::platform/make_tracks.tcl
set_routing_layers -signal [join $flow::signal_layers -]

set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $flow::tap_distance -tapcell_master $flow::tap_master

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net $flow::power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $flow::power_net  -pin_pattern {^VPB$}  -power
add_global_connection -net $flow::ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $flow::ground_net -pin_pattern {^VNB$}  -ground
global_connect

set_voltage_domain -name CORE -power $flow::power_net -ground $flow::ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $flow::strap_layer
add_pdn_stripe -grid core_grid -layer met1 -width $flow::rail_width -followpins
add_pdn_stripe -grid core_grid -layer $flow::strap_layer -width $flow::strap_width \
    -pitch $flow::strap_pitch -offset $flow::strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list met1 $flow::strap_layer]
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# DAC codes in axis order, west to east, on the south edge
set dac_ports [lsort -dictionary [lmap port [get_ports dac_code*] { get_name $port }]]
lassign [lindex [dict get $flow::pin_sides south] 0] dac_from dac_to
set dac_from [expr {$dac_from * $die_width}]
set dac_to   [expr {$dac_to * $die_width}]
set dac_step [expr {($dac_to - $dac_from) / ([llength $dac_ports] - 1)}]
set index 0
foreach port [lsort -command flow::by_bit $dac_ports] {
    set x [expr {$dac_from + $index * $dac_step}]
    place_pin -pin_name $port -layer $flow::pin_layer_ns -location [list $x 0] -force_to_die_boundary
    incr index
}

place_pin -pin_name $flow::clock_pin -layer $flow::pin_layer_ns \
    -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

foreach {edge span patterns} $flow::pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lmap port [get_ports $pattern] { get_name $port }]
    }
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set region [format "%s:%.2f-%.2f" [dict get {north top west left east right} $edge] \
        [expr {[lindex $span 0] * $length}] [expr {[lindex $span 1] * $length}]]
    set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $flow::pin_layer_ew -ver_layers $flow::pin_layer_ns

# ----------------------------------------------------------------------------
# DAC output registers
# ----------------------------------------------------------------------------

# The DAC registers are held in a band along the south edge, since the
# top's output budget leaves about 1 ns for register, buffer and wire.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block dac_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + int($flow::dac_band_um * $dbu)}]
set group [odb::dbGroup_create $region dac_band]
foreach inst [flow::port_registers $dac_ports] { $group addInst $inst }
puts "floorplan: [llength [$group getInsts]] DAC registers in the south band"

flow::save_stage 2_floorplan
lassign [flow::utilization] count area percent
puts [format "floorplan: %d cells, %.0f um2 with scan, %.1f%% of the core" $count $area $percent]
