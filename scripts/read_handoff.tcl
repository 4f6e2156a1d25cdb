# ============================================================================
# read_handoff.tcl : the top's hand-off views read back and timed
# ============================================================================

source flow/sooke_fgd/setup.tcl

set folder $::env(FLOW_OUT)
set corner [lindex $flow::corners 0]
if {[llength $flow::corners] != 1} { error "read_handoff: one corner a session, not $flow::corners" }
set top       $folder/sooke_fgd
set partition $folder/channel_group
set sram_lef  $flow::build/views/$flow::sram_master.lef
set sram_lib  $flow::build/views/${flow::sram_master}_$flow::sram_corner.lib

# ----------------------------------------------------------------------------
# Views, as a chip would read them
# ----------------------------------------------------------------------------

read_lef $flow::tech_lef
read_lef $flow::cell_lef
read_lef $sram_lef
read_lef $partition/channel_group.lef
read_liberty [flow::liberty $corner]
read_liberty $sram_lib
read_liberty $partition/channel_group_$corner.lib
read_verilog $top/sooke_fgd.v
link_design sooke_fgd
flow::set_wires

# Each mode's written SDC, which must read without a warning, and the
# extracted wires of the corner
set libraries [list [flow::library_name $corner] $sram_lib $partition/channel_group_$corner.lib]
foreach mode $flow::modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
foreach mode $flow::modes {
    set sdc $top/sooke_fgd_$mode.sdc
    tee -variable said -quiet [list read_sdc -mode $mode $sdc]
    puts -nonewline $said
    flow::refuse_warnings $sdc $said
    read_spef -corner ${mode}_$corner $top/sooke_fgd_$corner.spef
}

# ----------------------------------------------------------------------------
# Slack, and the top's own timing view
# ----------------------------------------------------------------------------

set failed 0
foreach mode $flow::modes {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    set state [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    if {$state eq "FAIL"} { set failed 1 }
    puts [format "read_handoff: %s %s setup %.3f ns, hold %.3f ns" $state $scene $setup $hold]
}

read_liberty -corner func_$corner $top/sooke_fgd_$corner.lib
puts "read_handoff: read $top/sooke_fgd_$corner.lib"
if {$failed} { exit 1 }
