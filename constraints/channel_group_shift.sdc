# ============================================================================
# channel_group_shift.sdc : channel_group constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan inputs and holds every internal reset inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [get_ports {core_rst_n phase_* bitstream[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $scan_inputs
set_load 0.010 [all_outputs]

# The top's clock buffer drives the clock pin. A timing view leaves it out,
# because the model would count it into every arc.
if {![info exists ::flow_view] || !$::flow_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports core_clk]
}

set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan chains through the top's west-edge pins
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 18.0 $scan_inputs
set_input_delay {*}$outside -min 0.0  $scan_inputs

set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports, held to their functional budgets
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 2.4 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs

set north_outputs [get_ports {cfg_ready cfg_ack cfg_rdata[*] rail_*}]

set_output_delay {*}$outside -max 6.0 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

set_output_delay {*}$outside -max 6.6 [get_ports {dac_code[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_code[*]}]
