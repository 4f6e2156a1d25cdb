# ============================================================================
# route.tcl : sooke_fgd global and detailed routing with fill
# ============================================================================

source flow/sooke_fgd/setup.tcl

set flow::corners $flow::tree_corners
flow::open_top_stage 4_cts

# Timed once with ideal clocks before the propagated ones, since the
# partition views warn of tied pins when first read behind a tree
flow::read_constraints
estimate_parasitics -placement
worst_slack -max
flow::constrain_behind_tree

set_placement_padding -masters $flow::padded_cells -left 1 -right 1
set_routing_layers -signal [join $flow::signal_layers -]

# ----------------------------------------------------------------------------
# Diodes at the partition inputs
# ----------------------------------------------------------------------------

# Sign-off adds the partition's own wires behind an input pin to the top's
# wires on that net, and read a met3 net into a partition input at 2.1
# times its ratio where the layout tool's check passed. Every signal input
# of a partition gets a diode beside its pin before the nets are routed.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $flow::diode_master]
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow::partition_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set box [$iterm getBBox]
        set cell [odb::dbInst_create $block $diode partition_diode_$index]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {[$box yMax] + int($flow::partition_halo_um * [$block getDbUnitsPerMicron])}]
        $cell setPlacementStatus PLACED
        [$cell findITerm DIODE] connect $net
        incr index
    }
}
detailed_placement
puts "route: $index diodes at the partition inputs"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} $flow::route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $flow::build/reports/5_route.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental

# The scan enable and reset bypass are freed for the repair, since the
# timer gives a net under case analysis no slew, and the SDCs are read
# again after it
set_mode func
unset_case_analysis [get_ports [list $flow::scan_enable test_mode]]
repair_design -case_ports -slew_margin $flow::route_slew_margin
flow::constrain_behind_tree

repair_timing -setup
repair_timing -hold -hold_margin $flow::route_hold_margin
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $flow::build/reports/5_route.incremental.rpt

estimate_parasitics -global_routing
flow::report_stage 5_grt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $flow::diode_master -ratio_margin $flow::antenna_margin
check_antennas -report_file $flow::build/reports/5_grt.antenna.rpt
flow::check_legal

# ----------------------------------------------------------------------------
# Decaps and fill
# ----------------------------------------------------------------------------

flow::pad_fill
set_placement_padding -masters $flow::padded_cells -left 0 -right 0

filler_placement [lreverse $flow::fillers]
global_connect
flow::check_legal

# FLOW_GLOBAL_ONLY=1 stops here, so that a layout is judged at global
# route with its clock tree in before the detailed route is run. The
# database is written only then: written on every run, it left the routed
# database 3.8 MB larger than release 1.3's for the same DEF.
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY) eq "1"} {
    flow::save_stage 5_grt
    write_guides $flow::build/reports/5_grt.guide
    flow::report_cut_demand $flow::build/reports/5_grt.guide
    exit 0
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer [lindex $flow::signal_layers 0] \
    -top_routing_layer [lindex $flow::signal_layers end] \
    -output_drc $flow::build/reports/5_route.drc.rpt -verbose 1

# At a 40% start the router stopped its passes with 32 violations left
# (run 44), so it starts again on its own wires while any is left
proc flow::route_violations {report} {
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}
for {set round 1} {$round <= 3 && [flow::route_violations $flow::build/reports/5_route.drc.rpt]} {incr round} {
    puts "route: [flow::route_violations $flow::build/reports/5_route.drc.rpt] violations left, detailed route again ($round)"
    detailed_route -bottom_routing_layer [lindex $flow::signal_layers 0] \
        -top_routing_layer [lindex $flow::signal_layers end] \
        -output_drc $flow::build/reports/5_route.drc.rpt -verbose 1
}
check_antennas -report_file $flow::build/reports/5_route.antenna.rpt

flow::save_stage 5_route

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

flow::extract_routed 5_route
flow::report_stage 5_route
