# ============================================================================
# eco.tcl : sooke_fgd changes on the routed database
# ============================================================================
# The routed layout needs no change at present, so the stage saves it under
# its own name for the finish stage.

source flow/sooke_fgd/setup.tcl

flow::open_top_stage 5_route

flow::save_stage 5_eco
