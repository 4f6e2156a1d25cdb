# ============================================================================
# eco.tcl : channel_group changes on a routed database
# ============================================================================
# The stage reads 5_route and writes 6_eco with its DEF. No change is
# planned yet, so it only saves the routed design under the new name.

source flow/channel_group/setup.tcl

flow::open_stage 5_route
flow::read_constraints

flow::save_stage 6_eco
