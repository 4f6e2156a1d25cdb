# ============================================================================
# check_gated_trees.tcl : clock gate trees by band and wire length
# ============================================================================
# FLOW_STAGE names the top's database. FLOW_REPORT, if set, receives the
# table. FLOW_FAULT makes the check fail on purpose: limit holds every wire
# to a twentieth of its limit, and crossing moves one register of a gate
# across the south SRAM row in the opened layout, which is never saved.

source flow/sooke_fgd/setup.tcl
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]
set scale 1.0
switch -- $fault {
    ""       {}
    limit    { set scale 0.05 }
    crossing {}
    default  { error "unknown fault $fault" }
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

# The south SRAM row parts the band below it from what lies above (with
# two rows the partition band from the FIR band, with one band the band
# from the strip), and a pin belongs to the side of the row's middle on
# which it stands. The rows are told apart by height, since both may face
# the same way: the south row is the lowest.
set sram_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow::sram_master} continue
    dict lappend sram_rows [[$inst getBBox] yMin] $inst
}
if {![dict size $sram_rows]} { error "check_gated_trees: no SRAM row" }
set south_y [tcl::mathfunc::min {*}[dict keys $sram_rows]]
set row_bottom [expr {$south_y / double($dbu)}]
set row_top [expr {[tcl::mathfunc::max {*}[lmap inst [dict get $sram_rows $south_y] { [$inst getBBox] yMax }]] / double($dbu)}]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set side_names [expr {$flow::arrangement eq "one_band" ? {band strip} : {partition fir}}]

proc band_of {iterm} {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [lindex $::side_names [expr {$y < $::row_middle ? 0 : 1}]]
}

# The sinks of a gate's tree, through its buffers, as iterms
proc tree_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set next [$inst findITerm X]
            if {$next ne "NULL" && [$next getNet] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
                lappend nets [$next getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# The crossing fault takes the first gate by name whose tree has two or
# more registers, all on one side, and moves one of them straight across
# the south row, into the first whole cell row beyond its halo
set faulted ""
if {$fault eq "crossing"} {
    set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
        [lmap inst [$block getInsts] { expr {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL" ? $inst : [continue]} }]]
    set rise [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_bottom [[$block getCoreArea] yMin]
    set halo [expr {int(round($flow::sram_halo_um * $dbu))}]
    foreach gate $gates {
        set registers [lmap iterm [tree_sinks $gate] {
            expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}
        }]
        set sides [lsort -unique [lmap iterm [tree_sinks $gate] { band_of $iterm }]]
        if {[llength $registers] < 2 || [llength $sides] != 1} continue
        set register [lindex $registers 0]
        set box [$register getBBox]
        set from [format "(%.2f, %.2f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        if {$sides eq [lindex $side_names 0]} {
            set target [expr {int(round($row_top * $dbu)) + $halo}]
            set target [expr {$core_bottom + (($target - $core_bottom + $rise - 1) / $rise) * $rise}]
        } else {
            set target [expr {int(round($row_bottom * $dbu)) - $halo - $rise}]
            set target [expr {$core_bottom + (($target - $core_bottom) / $rise) * $rise}]
        }
        $register setLocation [$box xMin] $target
        set faulted [$gate getName]
        puts [format "fault crossing: register %s of gate %s moved from %s to (%.2f, %.2f) um, across the south row" \
            [$register getName] $faulted $from \
            [expr {[[$register getBBox] xMin] / double($dbu)}] [expr {[[$register getBBox] yMin] / double($dbu)}]]
        break
    }
    if {$faulted eq ""} { error "check_gated_trees: no gate for the crossing fault" }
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
    if {[dict size $sink_bands] > 1} { lappend failures "[$gate getName]: registers on both sides of the south SRAM row ($bands)" }
    if {$crossing} { lappend failures "[$gate getName]: $crossing nets cross the south SRAM row" }
    if {$share > 1.0} {
        lappend failures [format "%s: %s carries %.0f um, limit %.0f um for %s" [$gate getName] $net $length $limit $driver]
    }
}
if {![llength $rows]} { error "check_gated_trees: no clock gate" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set wires [expr {$routed ? "routed wire" : "half-perimeter estimate"}]
set lines [list [format "Gated clock trees of %s at %s (%s), arrangement %s, south SRAM row (lowest) %.2f to %.2f um, sides %s below and %s above its middle at %.1f um" \
    $flow::block $::env(FLOW_STAGE) $wires $flow::arrangement $row_bottom $row_top {*}$side_names $row_middle] ""]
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
