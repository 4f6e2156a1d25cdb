# ============================================================================
# place.tcl : channel_group placement, scan chains and placed timing
# ============================================================================

source flow/channel_group/setup.tcl

flow::open_stage 2_floorplan
flow::read_constraints

set_placement_padding -masters $flow::padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $flow::place_density -random_seed $flow::place_seed

flow::scan_stitch $flow::scan_chains $flow::scan_stripe $flow::sync_first

# Every port that switches gets a buffer of its own beside the pin
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow::save_stage 3_place
flow::report_stage 3_place

flow::check_constraints
flow::check_legal
flow::check_supplies

flow::write_netlist 3_place
flow::write_equivalence_netlist 3_place {scan_out*}
