# ============================================================================
# setup.tcl : kit, corners and session settings of every block
# ============================================================================
# Stage scripts run from the project root and source flow/<block>/setup.tcl,
# which sources this library and sets the block's variables in namespace
# flow. A stage reads and writes build/<block>/<n>_<stage>.odb with a DEF
# beside it. Scenes are named <mode>_<corner>, and the supplies VDD and VSS.

namespace eval flow {

    # ------------------------------------------------------------------------
    # Kit
    # ------------------------------------------------------------------------

    variable platform $::env(FLOW_HOME)/platforms/sky130hd
    variable tech_lef $platform/lef/sky130_fd_sc_hd.tlef
    variable cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    variable lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

    variable site       unithd
    variable tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
    variable fillers    {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                         sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

    # Probe cells carry metal on every layer, and the lpflow cells belong to
    # other supplies.
    variable dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
                       sky130_fd_sc_hd__lpflow_*}

    # ------------------------------------------------------------------------
    # Corners and modes
    # ------------------------------------------------------------------------

    # A session loads the slow corner alone unless a stage or FLOW_CORNERS
    # names others
    variable modes   {func shift}
    variable corners {ss_100C_1v60}
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
        set corners $::env(FLOW_CORNERS)
    }

    variable threads 8
    if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

    variable block ""
    variable build ""
}

proc flow::liberty {corner} {
    variable lib_dir
    return $lib_dir/sky130_fd_sc_hd__$corner.lib
}

proc flow::library_name {corner} {
    return sky130_fd_sc_hd__$corner
}

# ----------------------------------------------------------------------------
# Session, libraries and wires
# ----------------------------------------------------------------------------

proc flow::begin {block} {
    variable build
    set flow::block $block
    set build build/$block
    file mkdir $build $build/reports $build/logs
    set_thread_count $flow::threads
}

proc flow::read_kit {{with_lef 1}} {
    variable corners
    if {$with_lef} {
        read_lef $flow::tech_lef
        read_lef $flow::cell_lef
    }
    foreach corner $corners {
        read_liberty [flow::liberty $corner]
    }
    set_dont_use $flow::dont_use
}

proc flow::set_wires {} {
    source $flow::platform/setRC.tcl
}
