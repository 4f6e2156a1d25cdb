# ============================================================================
# check_gated_trees.tcl : clock gate trees by band and wire length
# ============================================================================
# FLOW_STAGE names the top's database. FLOW_REPORT, if set, receives the
# table. FLOW_FAULT=limit holds every wire to a twentieth of its limit, so
# that the check is seen to fail.

source flow/sooke_fgd/setup.tcl
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]
switch -- $fault {
    ""      { set scale 1.0 }
    limit   { set scale 0.05 }
    default { error "unknown fault $fault" }
}

flow::open_top_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Load at which each driver's rise transition reaches the 0.5 ns clock slew
# limit at ss_100C_1v60, read from the kit's tables at 0.22 ns input slew
# (fF). A net's wire may take what its loads' pins leave, at the 0.215 fF/um
# of met3, the most capacitive routing layer that the estimates use.
set slew_load {
    sky130_fd_sc_hd__sdlclkp_4 106.6
    sky130_fd_sc_hd__clkbuf_1   26.2
    sky130_fd_sc_hd__clkbuf_2   59.0
    sky130_fd_sc_hd__clkbuf_4  106.4
    sky130_fd_sc_hd__clkbuf_8  188.5
    sky130_fd_sc_hd__clkbuf_16 324.6
    sky130_fd_sc_hd__buf_1      26.2
    sky130_fd_sc_hd__buf_2      64.4
    sky130_fd_sc_hd__buf_4     113.9
    sky130_fd_sc_hd__buf_6     160.2
    sky130_fd_sc_hd__buf_8     201.3
    sky130_fd_sc_hd__buf_12    283.9
    sky130_fd_sc_hd__buf_16    320.5
}
set wire_ff_per_um 0.215

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The south SRAM row parts the FIR band from the partition band, and a pin
# belongs to the side of the row's middle on which it stands
set row_bottom Inf
set row_top   -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow::sram_master || [$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
    set row_top    [expr {max($row_top, [$box yMax] / double($dbu))}]
}
if {$row_bottom == Inf} { error "check_gated_trees: no south SRAM row" }
set row_middle [expr {($row_bottom + $row_top) / 2}]

proc band_of {iterm} {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [expr {$y < $::row_middle ? "partition" : "fir"}]
}

# ----------------------------------------------------------------------------
# Nets of each gated tree
# ----------------------------------------------------------------------------

# Routed wire where the stage has it, else half the perimeter of the pins'
# box
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [expr {[$wire getLength] / double($::dbu)}] }
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

proc pin_load_ff {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_loads $key]} {
        set library_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$library_pin eq ""} { error "check_gated_trees: no library pin $key" }
        dict set ::pin_loads $key [expr {[get_property $library_pin capacitance] * 1000.0}]
    }
    return [dict get $::pin_loads $key]
}
set pin_loads {}

set rows {}
set failures {}
set routed 0
foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

    set sink_bands {}
    set crossing 0
    set worst {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[$net getWire] ne "NULL"} { set routed 1 }
        set driver ""
        set load 0.0
        set net_bands {}
        foreach iterm [$net getITerms] {
            dict set net_bands [band_of $iterm] 1
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
                continue
            }
            set load [expr {$load + [pin_load_ff $iterm]}]
            set inst [$iterm getInst]
            set next [$inst findITerm X]
            if {$next ne "NULL" && [$next getNet] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
                lappend nets [$next getNet]
            } else {
                dict incr sink_bands [band_of $iterm]
            }
        }
        if {[dict size $net_bands] > 1} { incr crossing }
        if {![dict exists $slew_load $driver]} {
            lappend failures "[$gate getName]: no slew load for $driver on [$net getName]"
            continue
        }
        set length [wire_um $net]
        set limit [expr {$scale * max(0.0, [dict get $slew_load $driver] - $load) / $wire_ff_per_um}]
        set share [expr {$limit > 0 ? $length / $limit : Inf}]
        if {![llength $worst] || $share > [lindex $worst 0]} {
            set worst [list $share [$net getName] $driver $length $limit]
        }
    }

    set first [wire_um [$output getNet]]
    lassign $worst share net driver length limit
    set gate_band [band_of [$gate findITerm CLK]]
    set bands [join [lmap {band count} $sink_bands { format "%s %d" $band $count }] ", "]
    lappend rows [list [$gate getName] $gate_band $bands $first $length $limit $driver $crossing]
    if {[dict size $sink_bands] > 1} { lappend failures "[$gate getName]: registers in two bands ($bands)" }
    if {$crossing} { lappend failures "[$gate getName]: $crossing nets cross between the bands" }
    if {$share > 1.0} {
        lappend failures [format "%s: %s carries %.0f um, limit %.0f um for %s" [$gate getName] $net $length $limit $driver]
    }
}
if {![llength $rows]} { error "check_gated_trees: no clock gate" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set wires [expr {$routed ? "routed wire" : "half-perimeter estimate"}]
set lines [list "Gated clock trees of $flow::block at $::env(FLOW_STAGE) ($wires), south SRAM row middle at [format %.1f $row_middle] um" ""]
lappend lines [format "%-52s %-9s %-22s %8s %8s %8s %-28s %s" Gate Band Registers "Gate um" "Worst um" "Limit um" "Worst driver" Crossing]
foreach row [lsort -index 0 $rows] {
    lassign $row name band bands first length limit driver crossing
    lappend lines [format "%-52s %-9s %-22s %8.1f %8.1f %8.1f %-28s %d" $name $band $bands $first $length $limit $driver $crossing]
}
lappend lines ""
foreach failure $failures { lappend lines "FAIL $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines [format "%s gated trees: %d gates, %d findings" $verdict [llength $rows] [llength $failures]]

set text [join $lines \n]
puts $text
if {[info exists ::env(FLOW_REPORT)]} {
    set out [open $::env(FLOW_REPORT) w]
    puts $out $text
    close $out
}
if {[llength $failures]} { exit 1 }
