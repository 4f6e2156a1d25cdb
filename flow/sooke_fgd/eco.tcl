# ============================================================================
# eco.tcl : sooke_fgd repair on the routed database
# ============================================================================

source flow/sooke_fgd/setup.tcl

# Wall time of each restart of the detailed route
set flow::eco_route_seconds 900

# Padded cells with another cell, fill aside, right beside them
proc flow::crowded_padded_cells {} {
    set block [ord::get_db_block]
    set fill_masters [lmap name $flow::fillers { [ord::get_db] findMaster $name }]
    set starts {}
    set ends {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] in $fill_masters} continue
        set box [$inst getBBox]
        dict set starts [$box yMin],[$box xMin] 1
        dict set ends [$box yMin],[$box xMax] 1
    }
    set crowded {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $flow::padded_cells} continue
        set box [$inst getBBox]
        if {[dict exists $ends [$box yMin],[$box xMin]] || [dict exists $starts [$box yMin],[$box xMax]]} {
            lappend crowded $inst
        }
    }
    return $crowded
}

# Each cell's master, place and status, so that only new, resized and
# moved cells are legalized and only their nets routed again
proc flow::cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $states
}

# Legalizes the new and resized cells, and the padded cells that abut
# another cell, with every other cell held where it is
proc flow::place_changed {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst [flow::crowded_padded_cells] {
        $inst setPlacementStatus NONE
        puts "eco: [$inst getName] placed again away from its neighbours"
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }
}

# Nets on every new, resized or moved cell
proc flow::changed_nets {before} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    return $touched
}

# Detailed route, started again on its own wires while violations are
# left. At a 40% start one pass of the ECO left 1,195 shorts, which stop
# the extraction, and the router gave up after its first rounds because
# the count fell slowly (run 45), so a restart gets a time of its own, in
# which the router goes on making new starts while they gain.
proc flow::route_clean {} {
    set report $flow::build/reports/5_eco.drc.rpt
    for {set round 0} {$round <= 3} {incr round} {
        set limit {}
        if {$round > 0} {
            set in [open $report]
            set left [regexp -all -line {^violation type:} [read $in]]
            close $in
            if {!$left} return
            puts "eco: $left violations left, detailed route again ($round)"
            set limit [list -droute_time_limit $flow::eco_route_seconds]
        }
        detailed_route -bottom_routing_layer [lindex $flow::signal_layers 0] \
            -top_routing_layer [lindex $flow::signal_layers end] \
            -output_drc $report -verbose 1 {*}$limit
    }
}

proc flow::remove_fill {} {
    set fill_masters [lmap name $flow::fillers { [ord::get_db] findMaster $name }]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] in $fill_masters} { odb::dbInst_destroy $inst }
    }
}

# Padded cells that abut another cell after routing are placed again with
# their padding, every other cell held, and their nets routed once more
proc flow::place_crowded_again {step} {
    set block [ord::get_db_block]
    set crowded [flow::crowded_padded_cells]
    puts "eco: [llength $crowded] padded cells abut another cell after $step"
    if {![llength $crowded]} return
    set relocked {}
    flow::remove_fill
    set_placement_padding -masters $flow::padded_cells -left 1 -right 1
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    foreach inst $crowded {
        $inst setPlacementStatus NONE
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    detailed_placement
    foreach inst $relocked { $inst setPlacementStatus PLACED }
    flow::pad_fill
    set_placement_padding -masters $flow::padded_cells -left 0 -right 0
    filler_placement [lreverse $flow::fillers]
    global_connect
    flow::route_clean
    puts "eco: [llength [flow::crowded_padded_cells]] padded cells abut another cell at the end of $step"
}

set flow::corners $flow::tree_corners
flow::open_top_stage 5_route

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and routed wires
# ----------------------------------------------------------------------------

# Timed once with ideal clocks before the propagated ones, since the
# partition views warn of tied pins when first read behind a tree
flow::read_constraints
foreach corner $flow::corners {
    foreach mode $flow::modes {
        read_spef -corner ${mode}_$corner $flow::build/5_route.$corner.spef
    }
}
worst_slack -max
flow::constrain_behind_tree
flow::report_stage 5_eco_before

# ----------------------------------------------------------------------------
# Clock balance on the extracted wires
# ----------------------------------------------------------------------------

# The FIR band's middle taps came 0.3 ns later on routed wires than the
# clock stage's estimate, because their trees cross the busiest part of the
# band. A tap whose registers now come later than the partitions' flop mean
# by more than half the tap window loses delay stages at its input, one at
# a time, as long as it stays above the mean less the window. Each stage's
# own delay on the extracted wires is what the tap gains.
proc flow::delay_chain {tap_buffer} {
    set chain {}
    set inst $tap_buffer
    while 1 {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clock_tap*_delay_* [$driver getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

set balance_nets {}
lassign [flow::clock_arrivals] top_mean group_mean
set taps {}
set tap_of {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_(fir|band|strip)_tap[0-9]+_0$} [$inst getName]]} continue
    lappend taps $inst
    foreach name [flow::clocked_below [[$inst findITerm X] getNet]] {
        dict set tap_of [string map {\\ {}} $name] [$inst getName]
    }
}
set sums {}
set counts {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $tap_of $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} continue
    set tap [dict get $tap_of $name]
    dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + $arrival}]
    dict incr counts $tap
}
foreach inst $taps {
    if {![dict exists $counts [$inst getName]]} continue
    set mean [expr {[dict get $sums [$inst getName]] / [dict get $counts [$inst getName]]}]
    set removed 0
    foreach stage [flow::delay_chain $inst] {
        if {$mean - $group_mean <= $flow::tap_window / 2} break
        set delay [expr {[get_property [get_pins [$stage getName]/X] arrival_max_rise] \
            - [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
        if {$mean - $delay < $group_mean - $flow::tap_window} break
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        foreach iterm $loads {
            set load [$iterm getInst]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch 1
        }
        $stage setDoNotTouch 0
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        dict set balance_nets [$input getName] $input
        set mean [expr {$mean - $delay}]
        incr removed
    }
    puts [format "eco: %s registers at %.3f ns after %d delay stages removed, partitions %.3f ns" \
        [$inst getName] $mean $removed $group_mean]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill and decaps go, so that new and resized cells find room
flow::remove_fill
set before [flow::cell_states]

global_route -start_incremental
set_placement_padding -masters $flow::padded_cells -left 1 -right 1

# A clock gate's tree over a spread unit left long wires above the tree's
# first buffers, with slews up to 1.9 ns at global route
repair_clock_nets
repair_design -slew_margin $flow::route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $flow::eco_hold_margin
flow::place_changed $before

# Wires of every net on a new, resized or moved cell are taken up
# A net of a removed delay stage that the repair has since removed as well
# is looked up by name and skipped.
set touched [flow::changed_nets $before]
dict for {name net} $balance_nets { dict set touched $name $net }
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $flow::build/reports/5_eco.congestion.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

flow::pad_fill
set_placement_padding -masters $flow::padded_cells -left 0 -right 0
filler_placement [lreverse $flow::fillers]
global_connect
flow::check_legal

flow::route_clean

# Sign-off read five met4 nets up to 1% over their antenna ratio where this
# check found one, so the routed nets are repaired with a margin and the
# diodes' nets routed again
set antenna_margin 20
repair_antennas $flow::diode_master -ratio_margin $antenna_margin
flow::route_clean

# The router's antenna cure puts its loads in place of fill, also beside a
# padded cell (npc.2 at sign-off in run 13). Such a cell is placed again
# and its nets routed once more.
flow::place_crowded_again routing
check_antennas -report_file $flow::build/reports/5_eco.antenna.rpt

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------

# The antenna repair and the routes again after it left SRAM address pins
# up to 0.69 ns at ss_100C_1v60 against the limit of 0.5 ns, where the repair
# above had read the route stage's wires. The routed nets are extracted once
# more and the slew is repaired on them, ahead of the diodes, so that the
# antenna check after it sees the final wires. Setup is repaired in the same
# round, since a path of +0.56 ns on the route stage's wires missed by
# 0.34 ns on the final ones (run 29).
flow::extract_routed 5_eco_slew
flow::remove_fill
set before [flow::cell_states]
global_route -start_incremental
set_placement_padding -masters $flow::padded_cells -left 1 -right 1
repair_design -slew_margin $flow::route_slew_margin
repair_timing -setup
flow::place_changed $before
set touched [flow::changed_nets $before]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again for slew and setup"
global_route -end_incremental -allow_congestion
flow::pad_fill
set_placement_padding -masters $flow::padded_cells -left 0 -right 0
filler_placement [lreverse $flow::fillers]
global_connect
flow::route_clean
flow::place_crowded_again "the slew repair"
check_antennas -report_file $flow::build/reports/5_eco.antenna.rpt

# ----------------------------------------------------------------------------
# Diodes at the pins that antenna repair left
# ----------------------------------------------------------------------------

# Repair gave up on a met5 net, and sign-off read the nets into the
# router's own antenna loads over their ratio (run 13), so a diode goes
# beside every such pin and its net is routed again. The routes after the
# diodes can leave a net over its ratio once more (run 19 ended one at 1.03
# times its ratio), so the pass repeats, on the pins that the check still
# names, until none is left or after three passes.
proc flow::diodes_at {pins round} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $flow::diode_master]
    set nets {}
    set index 0
    global_route -start_incremental
    foreach entry [lsort -unique $pins] {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no cell $inst_name from the antenna report" }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set cell [odb::dbInst_create $block $diode eco_diode_${round}_$index]
        # At the pin, not at the cell's origin, which for an SRAM lies up
        # to 530 um from its address pins
        set pin_box [$iterm getBBox]
        $cell setLocation [$pin_box xMin] [$pin_box yMin]
        $cell setPlacementStatus NONE
        [$cell findITerm DIODE] connect $net
        dict set nets [$net getName] $net
        incr index
    }
    puts "eco: $index diodes on [dict size $nets] nets in pass $round"
    if {!$index} {
        global_route -end_incremental -allow_congestion
        return
    }
    flow::remove_fill
    set relocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    foreach inst [flow::crowded_padded_cells] {
        $inst setPlacementStatus NONE
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    set_placement_padding -masters $flow::padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $relocked { $inst setPlacementStatus PLACED }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    flow::pad_fill
    set_placement_padding -masters $flow::padded_cells -left 0 -right 0
    filler_placement [lreverse $flow::fillers]
    global_connect
    flow::route_clean
    flow::place_crowded_again "the diodes of pass $round"
}

proc flow::antenna_pins {} {
    set pins {}
    check_antennas -report_file $flow::build/reports/5_eco.antenna.rpt
    set in [open $flow::build/reports/5_eco.antenna.rpt]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} { lappend pins [list $inst_name $pin_name] }
    }
    close $in
    return $pins
}

# The router's antenna loads are gates. On a net into an SRAM, whose inputs
# the macro's LEF gives no gate area, such a load is the only gate that
# sign-off judges, and one read 5,343 against 4,895 on met5 where the layout
# tool's check passed it (run 37). These loads go, and the passes below put
# diodes at the SRAM pin instead.
set sram_loads {}
foreach inst [$block getInsts] {
    if {![string match antload* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set sram_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $flow::sram_master} {
            set sram_pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {$sram_pin eq ""} continue
    puts "eco: [$inst getName] taken off [$net getName] into [join $sram_pin /]"
    odb::dbInst_destroy $inst
    lappend sram_loads $sram_pin
}

set pins [concat [flow::antenna_pins] $sram_loads]
foreach inst [$block getInsts] {
    if {[string match antload* [$inst getName]]} { lappend pins [list [$inst getName] A] }
}
# Up to six passes. A diode more on each pass did not clear four scan links
# over an SRAM on met5 in run 30, which the scan stitching now avoids, and
# the SRAM address pins that this check reads over their ratio stay so.
for {set round 1} {$round <= 6 && [llength $pins]} {incr round} {
    flow::diodes_at $pins $round
    set pins [flow::antenna_pins]
}
puts "eco: [llength $pins] pins over their antenna ratio after the diodes"
set left $pins

# ----------------------------------------------------------------------------
# Drive of the nets still over their slew or capacitance limit
# ----------------------------------------------------------------------------

# A net that the rounds above routed again can come out longer than the
# estimate that sized its driver. Run 34 ended with a 424 um wire between
# pins 143 um apart at 0.77 ns, and scan links at 0.53 ns. Such a net's
# driver takes the strongest cell of its kind up to four times its drive,
# in its place, so that no net is split, and only the resized cells' nets
# are routed again. A driver that is already the strongest cell has its net
# routed again alone: five nets across the west SRAM gap, where the router
# had run them 1.8 to 2.8 mm round the full gap, took the gap on that route
# (run sooke_fgd_54). SRAM inputs are left out, since the run-time view
# holds them to a lower limit than sign-off does.
proc flow::stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return "" }
    set best ""
    foreach size {2 3 4 6 8 12 16} {
        if {$size <= $drive || $size > 4 * $drive} continue
        if {[[ord::get_db] findMaster ${base}_$size] ne "NULL"} { set best ${base}_$size }
    }
    return $best
}

# Drivers of the nets with a pin over its slew or capacitance limit, and
# the SRAM outputs among those pins
proc flow::slew_drivers {} {
    set block [ord::get_db_block]
    report_check_types -max_slew -max_capacitance -violators > $flow::build/reports/5_eco_drive.rpt
    set in [open $flow::build/reports/5_eco_drive.rpt]
    set drivers {}
    set outputs {}
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*(\S+)/([^/\s]+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { error "eco: no cell $name from the slew report" }
        set iterm [$inst findITerm $pin]
        if {[[$inst getMaster] getName] eq $flow::sram_master} {
            if {[$iterm isOutputSignal]} { dict set outputs "$name/$pin" $iterm }
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
        }
    }
    close $in
    return [list [dict values $drivers] [dict values $outputs]]
}

# An SRAM output whose wire grew past the macro's capacitance limit drives
# its load through this buffer beside the pin, since the read data has
# over 4 ns to spare
set sram_output_buffer sky130_fd_sc_hd__buf_4
set dbu [$block getDbUnitsPerMicron]

# An SRAM input that the diodes left over its antenna ratio is fed through
# a buffer beside the pin, so that the long wire ends at the buffer's gate,
# which the diodes and the check can see. More diodes at the pin itself did
# not lower the ratio (two address pins kept six each in release 1.2). The
# buffer is buf_8, whose input gate is three times buf_4's: behind buf_4 a
# met5 net of run 38 still read 6,675 against 6,112 with ten diodes (run 46).
set sram_input_buffer sky130_fd_sc_hd__buf_8
proc flow::sram_input_pins {pins} {
    set block [ord::get_db_block]
    set found {}
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $flow::sram_master} continue
        set iterm [$inst findITerm $pin_name]
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
set sram_inputs [flow::sram_input_pins $left]

# Any other load that the diodes left over its ratio takes the strongest
# cell of its kind, whose larger gate lowers the ratio. A 1.1 mm net into a
# buf_4, which the router's own repair could not mend, stayed at 6,710
# against 5,582 on met5 after six diodes (run sooke_fgd_55).
set antenna_loads {}
foreach pin $left {
    set inst [$block findInst [lindex $pin 0]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $flow::sram_master} { lappend antenna_loads $inst }
}

# A clock gate drives its tree's first buffer over the wire between its
# place and its registers' middle, and sign-off read one such wire at
# 0.525 ns at ss_100C_1v60 against 0.5 ns where the flow's extraction had
# it below the limit (run sooke_fgd_54). Clock paths are held to a margin
# below the limit in the drive passes, and a gate over it, already the
# strongest gate cell, drives its tree through a buffer beside it.
set_max_transition $flow::eco_clock_slew_ns -clock_path [all_clocks]

for {set pass 1} {$pass <= 2} {incr pass} {
    flow::extract_routed 5_eco_drive
    lassign [flow::slew_drivers] drivers outputs
    puts "eco: [llength $drivers] drivers and [llength $outputs] SRAM outputs over their limits before drive pass $pass"
    if {![llength $drivers] && ![llength $outputs] && ![llength $sram_inputs] && ![llength $antenna_loads]} break

    flow::remove_fill
    set before [flow::cell_states]
    global_route -start_incremental
    set_placement_padding -masters $flow::padded_cells -left 1 -right 1
    foreach iterm $outputs {
        set box [$iterm getBBox]
        set net [sta::db_net_to_sta [$iterm getNet]]
        insert_buffer -buffer_cell $sram_output_buffer -net $net -buffer_name eco_sram_buffer \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives through a buffer"
    }
    foreach iterm $sram_inputs {
        set box [$iterm getBBox]
        set full [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin ""
        foreach candidate [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
            if {[get_full_name $candidate] eq $full} { set pin $candidate }
        }
        if {$pin eq ""} { error "eco: no timing pin $full" }
        insert_buffer -buffer_cell $sram_input_buffer -load_pins [list $pin] -buffer_name eco_sram_input \
            -net_name eco_sram_input -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its antenna ratio takes a buffer"
    }
    set sram_inputs {}
    foreach inst $antenna_loads {
        set master [[$inst getMaster] getName]
        set stronger [flow::stronger $master]
        if {$stronger eq ""} { error "eco: no larger cell than $master for [$inst getName], over its antenna ratio" }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $stronger
        $inst setDoNotTouch $dont_touch
        puts "eco: [$inst getName] over its antenna ratio, $master now $stronger"
    }
    set antenna_loads {}
    set detoured {}
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        set stronger [flow::stronger $master]
        set output [$inst findITerm GCLK]
        if {$stronger eq "" && $output ne "NULL"} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $flow::trunk_buffer -net [sta::db_net_to_sta [$output getNet]] \
                -buffer_name eco_gate_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            puts "eco: clock gate [$inst getName] drives its tree through a buffer"
            continue
        }
        if {$stronger eq ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend detoured [$iterm getNet] }
            }
            puts "eco: no stronger cell than $master for [$inst getName], its net is routed again"
            continue
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $stronger
        $inst setDoNotTouch $dont_touch
        puts "eco: [$inst getName] $master now $stronger"
    }
    flow::place_changed $before
    set touched [flow::changed_nets $before]
    foreach net $detoured { dict set touched [$net getName] $net }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    flow::pad_fill
    set_placement_padding -masters $flow::padded_cells -left 0 -right 0
    filler_placement [lreverse $flow::fillers]
    global_connect
    flow::route_clean
    flow::place_crowded_again "drive pass $pass"

    set pins [flow::antenna_pins]
    for {set diode_round 1} {$diode_round <= 2 && [llength $pins]} {incr diode_round} {
        flow::diodes_at $pins drive${pass}_$diode_round
        set pins [flow::antenna_pins]
    }
}
set pins [flow::antenna_pins]
puts "eco: [llength $pins] pins over their antenna ratio at the end"
if {[llength $pins]} { error "eco: [llength $pins] pins over their antenna ratio at the end: $pins" }

flow::save_stage 5_eco

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

flow::extract_routed 5_eco
flow::report_stage 5_eco
