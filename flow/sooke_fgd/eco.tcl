# ============================================================================
# eco.tcl : sooke_fgd changes on the routed database
# ============================================================================
# The top has no route stage yet. Once it has, this stage takes its routed
# database and saves it, with any scripted repair, for the finish stage.

source flow/sooke_fgd/setup.tcl

flow::open_top_stage 5_route

flow::save_stage 5_eco
