# ============================================================================
# stage.tcl : opening, constraining and saving a stage's database
# ============================================================================
# Every database is written with a DEF beside it, since OpenROAD and the
# sign-off command can't read this tool's .odb.

proc flow::open_netlist {netlist} {
    flow::read_kit
    read_verilog $netlist
    link_design $flow::block
}

proc flow::open_stage {stage} {
    flow::read_kit 0
    read_db $flow::build/$stage.odb
}

proc flow::save_stage {stage} {
    write_db $flow::build/$stage.odb
    write_def $flow::build/$stage.def
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning read back stops the run. STA-1556 only says that a mode with
# several corners times unnamed commands at its first scene, as the port
# budgets' at_mean_arrival procedure does.
proc flow::refuse_warnings {sdc said} {
    foreach line [split $said \n] {
        if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code] && $code ni {STA-1556}} {
            error "$sdc: $line"
        }
    }
}

# A session that times a view reads a run-time copy instead
proc flow::sdc_file {mode} {
    return constraints/${flow::block}_$mode.sdc
}

# Reads each mode's SDC and makes one scene for every mode and corner. A
# warning while an SDC is read (a name that matches nothing, an exception
# left empty) stops the run, because the timer would go on without it.
proc flow::read_constraints {} {
    variable modes
    variable corners
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [flow::library_name $corner]
        }
    }
    flow::set_wires
    foreach mode $modes {
        set sdc [flow::sdc_file $mode]
        tee -variable said -quiet [list read_sdc -mode $mode $sdc]
        puts -nonewline $said
        flow::refuse_warnings $sdc $said
    }
    set_mode [lindex $modes 0]
}

# After the clock tree the SDCs are read again, so that their port budgets
# take the reference pin at the mean clock arrival.
proc flow::constrain_behind_tree {} {
    set ::clock_tree_built 1
    foreach mode $flow::modes {
        set_mode $mode
        set sdc [flow::sdc_file $mode]
        tee -variable said -quiet [list read_sdc $sdc]
        puts -nonewline $said
        flow::refuse_warnings $sdc $said
    }
    set_mode [lindex $flow::modes 0]
}

proc flow::scenes {} {
    return [lmap scene [get_scenes] { get_name $scene }]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

proc flow::write_netlist {stage} {
    write_verilog -remove_cells [list $flow::tap_master {*}$flow::fillers] $flow::build/$stage.v
}

# A copy of the netlist for the equivalence check, without the ports that
# the RTL drives as constants. Run it last: it edits the open database.
proc flow::write_equivalence_netlist {stage ports} {
    set block [ord::get_db_block]
    foreach pattern $ports {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
        }
    }
    write_verilog -remove_cells [list $flow::tap_master {*}$flow::fillers] $flow::build/$stage.equiv.v
}
