# ============================================================================
# views.tcl : abstract and timing view of a hardened block
# ============================================================================
# Run once for the abstract (FLOW_VIEW=lef) and once a corner for the timing
# view (FLOW_VIEW=lib, FLOW_CORNERS=one corner). A session with several
# corners loaded would give every view the slow corner's clock-to-output.

source flow/$::env(FLOW_BLOCK)/setup.tcl

set stage $::env(FLOW_STAGE)
flow::open_stage $stage
file mkdir $flow::build/views

if {$::env(FLOW_VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $flow::build/views/$flow::block.lef
    exit 0
}

# Behind a clock tree the view carries the tree's insertion delay
if {[scan $stage %d] >= 4} { set ::clock_tree_built 1 }
set ::flow_view 1
flow::read_constraints

# The view holds the scan arcs too, so the scan enable and the reset
# bypass are freed from their functional values.
unset_case_analysis [get_ports [list $flow::scan_enable test_mode]]

set corner [lindex $flow::corners 0]
if {[llength $flow::corners] != 1} { error "views: one corner a session, not $flow::corners" }
# A routed stage is timed on its extracted wires
if {[scan $stage %d] >= 5} {
    flow::extract_routed $stage.view
} else {
    estimate_parasitics -placement
}
write_timing_model -scene func_$corner -library_name ${flow::block}_$corner \
    $flow::build/views/${flow::block}_$corner.lib
