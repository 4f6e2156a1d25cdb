# ============================================================================
# finish.tcl : sooke_fgd final database, netlist and checks
# ============================================================================

source flow/sooke_fgd/setup.tcl

# Every corner of the partition's views, for flat timing and the clock report
set flow::corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
flow::open_top_stage 5_eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
flow::check_legal
flow::check_supplies
check_antennas -report_file $flow::build/reports/6_final.antenna.rpt
detailed_route -check_only -output_drc $flow::build/reports/6_final.drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

flow::save_stage 6_final
flow::write_netlist 6_final

# Extracted wires at each corner, one scene a mode and corner
flow::read_constraints
flow::extract_routed 6_final
