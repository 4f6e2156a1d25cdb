# ============================================================================
# scan_swap.tcl : flip-flops swapped for their scan twins
# ============================================================================
# Runs after the floorplan. Each sky130_fd_sc_hd__df* flop becomes the
# sdf* cell of the same drive, keeping its name and nets; SCE joins the
# scan enable, and SCD is left for flow::scan_stitch.

proc flow::scan_swap {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable]
        [$block findBTerm $scan_enable] connect $enable_net
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> kind]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$twin eq "NULL"} {
            incr kept
            puts "flow::scan_swap: $master_name has no scan twin, [$inst getName] stays"
            continue
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set dont_touch [$inst isDoNotTouch]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable_net
        $scan setDoNotTouch $dont_touch
        if {$group ne "NULL"} { $group addInst $scan }
        incr swapped
    }

    global_connect
    puts "flow::scan_swap: $swapped flops swapped, $kept left plain"
    return $swapped
}
