# ============================================================================
# eco.tcl : channel_group changes on the routed database
# ============================================================================
# The routed layout needs no change at present, so the stage saves it under
# its own name for the finish stage.

source flow/channel_group/setup.tcl

flow::open_stage 5_route

flow::save_stage 5_eco
