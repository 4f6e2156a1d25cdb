# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Runs after a first global placement. The scan flops are shared among the
# chains in bands from north to south, and each band is walked in stripes
# that turn at its east and west ends. A chain starts at scan_in[k] and ends
# at scan_out[k]; the constant that drove scan_out[k] goes.

proc flow::scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

proc flow::inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flow::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name [$inst getName]_scan
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Instances that drove only the removed net, back to the first cell that
# still drives something else.
proc flow::remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} return
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc flow::scan_stitch {chains stripe_um last_not} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripe [expr {int($stripe_um * $dbu)}]

    # Falling-edge flops lead their chain, so that no lockup is needed
    set rising {}
    set falling {}
    foreach inst [flow::scan_flops] {
        lassign [flow::inst_centre $inst] x y
        set entry [list $inst $x $y]
        if {[regexp {__s[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend falling $entry
        } else {
            lappend rising $entry
        }
    }
    set rising [lsort -integer -decreasing -index 2 $rising]
    set count [llength $rising]
    set share [expr {($count + $chains - 1) / $chains}]

    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set band [lrange $rising [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]

        # Stripes of the band, each walked the other way from the last
        set order {}
        set top [lindex $band 0 2]
        set stripes {}
        foreach entry $band {
            dict lappend stripes [expr {($top - [lindex $entry 2]) / $stripe}] $entry
        }
        set turn 0
        foreach index [lsort -integer [dict keys $stripes]] {
            set row [lsort -integer -index 1 [dict get $stripes $index]]
            if {$turn} { set row [lreverse $row] }
            set turn [expr {!$turn}]
            lappend order {*}[lmap entry $row { lindex $entry 0 }]
        }
        if {$k == 0} {
            set order [concat [lmap entry [lsort -integer -index 1 $falling] { lindex $entry 0 }] $order]
        }

        # A synchronizer's first stage must not end the chain
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [flow::matches_any [[lindex $order $last] getName] $last_not]} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set tail [lindex $order $last]
            set order [lreplace $order $last $last]
            lappend order $tail
        }

        # Wiring
        set in_port [$block findBTerm "scan_in\[$k\]"]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in_$k"]
            $in_port connect $in_net
        }
        set previous $in_net
        foreach inst $order {
            set iterm [$inst findITerm SCD]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $previous
            set previous [flow::output_net $inst Q]
        }

        set out_port [$block findBTerm "scan_out\[$k\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} { $out_port disconnect }
        $out_port connect $previous
        flow::remove_dead_drivers $old_net

        lappend lengths [llength $order]
        puts "flow::scan_stitch: chain $k holds [llength $order] flops, ends at [[lindex $order end] getName]"
    }
    return $lengths
}

proc flow::matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
