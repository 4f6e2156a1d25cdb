# ============================================================================
# query.tcl : database queries shared by the stages and checks
# ============================================================================

# Count and area in um2 of every cell but fill
proc flow::cell_area {} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
        incr count
    }
    return [list $count $area]
}

proc flow::utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    lassign [flow::cell_area] count area
    set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
    return [list $count $area [expr {100.0 * $area / $core_area}]]
}

# Orders port names by bus and bit: a[2] before a[10]
proc flow::by_bit {left right} {
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $left -> left_bus left_bit
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $right -> right_bus right_bit
    set order [string compare $left_bus $right_bus]
    if {$order != 0} { return $order }
    if {$left_bit eq ""} { set left_bit -1 }
    if {$right_bit eq ""} { set right_bit -1 }
    return [expr {$left_bit - $right_bit}]
}

# The registers that drive the named output ports, through buffers
proc flow::port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [$driver getMaster]
            if {[$master isSequential]} {
                if {$driver ni $found} { lappend found $driver }
                break
            }
            set inputs [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    return $found
}

proc flow::find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    error "site $name is in no library"
}
