# ============================================================================
# handoff.tcl : hand-off views of a finished level
# ============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

set view   $::env(FLOW_VIEW)
set folder $::env(FLOW_OUT)
set stage  6_final
if {[info exists ::env(FLOW_STAGE)]} { set stage $::env(FLOW_STAGE) }
set block  $flow::block
set top    [expr {[info commands flow::open_top_stage] ne ""}]
file mkdir $folder

# The SRAM views are read as the top's floorplan stage wrote them, so that
# the session writes nothing into the level's build folder
if {$top} {
    proc flow::sram_views {} {
        set folder $flow::build/views
        set files [list $folder/$flow::sram_master.lef $folder/${flow::sram_master}_$flow::sram_corner.lib]
        foreach file $files {
            if {![file exists $file]} { error "handoff: no view $file" }
        }
        return $files
    }
}

proc open_final {} {
    if {$::top} {
        flow::open_top_stage $::stage
    } else {
        flow::open_stage $::stage
    }
}

# Extracted wires of the final stage at a corner. The partition's come from
# its view sessions, the top's from its finish stage.
proc spef_file {corner} {
    if {$::top} {
        set file $flow::build/$::stage.$corner.spef
    } else {
        set file $flow::build/$::stage.view.$corner.spef
    }
    if {![file exists $file]} { error "handoff: no extracted wires $file" }
    return $file
}

# Constraints with ideal clocks, the wires of every corner, then the SDCs
# again behind the tree, so that the port budgets take their reference pin
proc time_final {} {
    flow::read_constraints
    foreach corner $flow::corners {
        foreach mode $flow::modes {
            read_spef -corner ${mode}_$corner [spef_file $corner]
        }
    }
    worst_slack -max
    flow::constrain_behind_tree
}

switch -- $view {

    lef {
        open_final
        write_abstract_lef -bloat_occupied_layers $folder/$block.lef
    }

    verilog {
        open_final
        write_verilog -remove_cells [list $flow::tap_master {*}$flow::fillers] $folder/$block.v

        # LVS keeps every cell with devices, so only plain fill is left out
        set plain_fill [lsearch -all -inline $flow::fillers *__fill_*]
        write_verilog -include_pwr_gnd -remove_cells $plain_fill $folder/$block.lvs.v

        # An emptied netlist, so that the make rule's check is seen to stop
        if {[info exists ::env(FLOW_FAULT)] && $::env(FLOW_FAULT) eq "empty"} {
            close [open $folder/$block.lvs.v w]
        }
    }

    lib {
        if {[llength $flow::corners] != 1} { error "handoff: one corner a session, not $flow::corners" }
        set corner [lindex $flow::corners 0]
        open_final

        # A driver on a clock port would be counted into every arc of the
        # model. The partition's SDC leaves it out for a view, and the top's
        # gets a run-time copy that drives only the data inputs.
        set ::flow_view 1
        foreach mode $flow::modes {
            set in [open [flow::sdc_file $mode]]
            set text [read $in]
            close $in
            regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text
            file mkdir $folder/work
            set copy $folder/work/${block}_$mode.view.sdc
            set out [open $copy w]
            puts -nonewline $out $text
            close $out
            dict set view_sdc $mode $copy
        }
        proc flow::sdc_file {mode} { dict get $::view_sdc $mode }

        time_final

        # The view holds the scan arcs too, so the scan enable and the reset
        # bypass are freed from their functional values
        unset_case_analysis [get_ports [list $flow::scan_enable test_mode]]
        write_timing_model -scene func_$corner -library_name ${block}_$corner $folder/${block}_$corner.lib
    }

    sdc {
        open_final
        time_final

        # The written SDC names the library of the first corner on its
        # drivers, which would stop it at the other corners, so the name
        # is taken out.
        foreach mode $flow::modes {
            set file $folder/${block}_$mode.sdc
            write_sdc -mode $mode -digits 4 $file.raw
            set in [open $file.raw]
            set out [open $file w]
            while {[gets $in line] >= 0} {
                if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
                puts $out $line
            }
            close $in
            close $out
            file delete $file.raw
        }
    }

    default {
        error "handoff: unknown view $view"
    }
}
