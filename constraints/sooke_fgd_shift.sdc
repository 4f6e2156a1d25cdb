# ============================================================================
# sooke_fgd_shift.sdc : sooke_fgd constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name hclk     -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.72 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs come with a typical view only, so they carry twice the derate of
# the cells that have slow and fast views.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan inputs and holds every internal reset inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins ask for 0.04 ns, which no cell reaches. The
# whole design is held instead to 0.5 ns, the limit that the SRAM view gives
# its other inputs.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 10 and the core ports
# ----------------------------------------------------------------------------

# Every port has 30% of the shift period outside
set core_outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {afe_bitstream[*] pkt_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {afe_dac_code[*] afe_excitation[*] afe_modulator_strobe afe_refcoil_drive
                             pkt_data[*] pkt_valid pkt_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$core_outside -max 15.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 15.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# core_clk: reset
# ----------------------------------------------------------------------------

# core_rst_n reaches only the reset synchronizer, whose wire is bounded
# to one functional period
set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset is asserted asynchronously, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# hclk: scan chain 11 and the AHB-Lite ports
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[11]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[11]}]

set_input_delay  {*}$fabric_outside -max 15.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_outside -max 15.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0  $fabric_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and hclk
# ----------------------------------------------------------------------------

# No chain mixes the clocks. The functional crossings keep the bound of
# functional mode, two core periods of data path only.
set_max_delay 24.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 24.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# Neither side samples a payload until the handshake has held it still for
# two destination cycles, and a synchronizer's first stage may go
# metastable, so no crossing has a hold check. Hold repair would otherwise
# pad payload paths for the clocks' different insertion at the fast
# corner, which costs their setup bound at the slow one.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
