# ============================================================================
# route.tcl : extraction rules and routed parasitics by corner
# ============================================================================

# Each corner takes the kit's rules of its own RC: max at the slow corner,
# min at the fast one
proc flow::rc_rules {corner} {
    set kind [dict get {ss max tt nom ff min} [string range $corner 0 1]]
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$kind.calibre
}

# Extracts the routed wires once a corner, writes build/<block>/<stage>.<corner>.spef
# and hands each file to the scenes of its corner
proc flow::extract_routed {stage} {
    foreach corner $flow::corners {
        set spef $flow::build/$stage.$corner.spef
        extract_parasitics -ext_model_file [flow::rc_rules $corner]
        write_spef $spef
        foreach mode $flow::modes {
            read_spef -corner ${mode}_$corner $spef
        }
    }
}
