# ============================================================================
# synth.tcl : gatesyn synthesis of one block
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_RTL)
set sdc     $::env(SYNTH_SDC)
set out     $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries and wires
# ----------------------------------------------------------------------------

read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIB)

# Macro timing views (the SRAMs at the top), after the cells, which set
# the time unit
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Hardened partitions stay black boxes at the top
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
}
read_rtl -top $top {*}$blackboxes {*}$sources

# Registers keep their names and are neither merged nor dropped when
# constant, so the flow's scan chains and the sign-off register check see
# every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_cell_usage -flat
report_estimate -path_count 4

write_netlist $out/1_synth.v
write_reference -findings $out/reference.findings $out/reference.v
