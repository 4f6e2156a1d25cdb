# ============================================================================
# clock.tcl : channel_group clock tree and timing repair behind it
# ============================================================================

source flow/channel_group/setup.tcl

set flow::corners $flow::tree_corners
flow::open_stage 3_place
flow::read_constraints

set_placement_padding -masters $flow::padded_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

flow::strengthen_clock_gates $flow::gate_cell $flow::strong_gate_cell
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $flow::tree_root -buf_list $flow::tree_buffers \
    -max_skew $flow::tree_max_skew

# Port budgets move to the mean clock arrival once the tree stands
flow::constrain_behind_tree
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $flow::hold_margin
detailed_placement

estimate_parasitics -placement
flow::save_stage 4_cts
flow::report_stage 4_cts
report_clock_skew > $flow::build/reports/4_cts.clock.rpt
report_clock_latency >> $flow::build/reports/4_cts.clock.rpt

flow::check_legal
flow::write_netlist 4_cts
