# ============================================================================
# adapter_limits.tcl : release 1.4.1 functional ECO on the top
# ============================================================================

source flow/sooke_fgd/setup.tcl

set stage   7_eco
set changes eco/adapter_limits.changes
set flow::corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
flow::open_top_stage 6_final

set block [ord::get_db_block]
set fill_masters [lmap name $flow::fillers { [ord::get_db] findMaster $name }]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# One cell a line: name, master, output pin and net, input pins and nets,
# the net whose loads the cell takes over ("-" for none) and its place
set cells {}
set in [open $changes]
foreach line [split [read $in] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 6} { error "eco: unparsed line in $changes: $line" }
    lappend cells $fields
}
close $in
puts "eco: [llength $cells] cells in $changes"

# A net named as a cell stops the netlist readers
set cell_names [lmap fields $cells { lindex $fields 0 }]
foreach fields $cells {
    set output_name [lindex [split [lindex $fields 2] =] 1]
    if {$output_name in $cell_names} { error "eco: net $output_name has the name of a cell" }
}

# Wires of every net before the change, to count what the router reroutes
proc flow::wire_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}
set shapes_before [flow::wire_shapes]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

# The list gives netlist names, escaped names with their backslash
proc flow::find_net {name} {
    set net [[ord::get_db_block] findNet [string trimleft $name \\]]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

global_route -start_incremental

set touched {}
set new_cells {}
set output_pins {}
set anchors {}
foreach fields $cells {
    set name    [lindex $fields 0]
    set master  [[ord::get_db] findMaster [lindex $fields 1]]
    lassign [split [lindex $fields 2] =] output_pin output_name
    set inputs  [lrange $fields 3 end-2]
    set source  [lindex $fields end-1]
    dict set anchors $name [lindex $fields end]
    if {$master eq "NULL"} { error "eco: no master [lindex $fields 1]" }
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }

    # Loads move before the cell exists, so its own inputs stay
    set output [odb::dbNet_create $block $output_name]
    set loads 0
    if {[string match */* $source]} {
        # One pin, INSTANCE/PIN
        set pin_name [lindex [split $source /] end]
        set load [$block findInst [string trimleft [string range $source 0 end-[expr {[string length $pin_name] + 1}]] \\]]
        if {$load eq "NULL"} { error "eco: no cell for $source" }
        set iterm [$load findITerm $pin_name]
        set source [$iterm getNet]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $held
        set loads 1
        dict set touched [$source getName] $source
    } elseif {$source ne "-"} {
        set source [flow::find_net $source]
        foreach iterm [$source getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {$load in $new_cells} continue
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $output
            $load setDoNotTouch $held
            incr loads
        }
        if {!$loads} { error "eco: net [$source getName] has no load" }
        dict set touched [$source getName] $source
    }

    set inst [odb::dbInst_create $block $master $name]
    foreach pair $inputs {
        lassign [split $pair =] pin net_name
        set net [flow::find_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    [$inst findITerm $output_pin] connect $output
    dict set touched $output_name $output
    lappend new_cells $inst
    dict set output_pins $name $output_pin
    if {$loads} {
        puts "eco: $name ([$master getName]) drives $loads loads of [$source getName] on $output_name"
    } else {
        puts "eco: $name ([$master getName]) drives $output_name"
    }
}

# ----------------------------------------------------------------------------
# Placement on fill
# ----------------------------------------------------------------------------

# Runs of abutting fill and decap cells by row, each {xMin xMax y orient
# cells}
proc flow::fill_runs {fill_masters} {
    set by_row {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ni $fill_masters} continue
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y entries} $by_row {
        set run {}
        foreach entry [lsort -integer -index 0 $entries] {
            lassign $entry x_min x_max inst
            if {[llength $run] && [lindex $run 1] == $x_min} {
                lset run 1 $x_max
                lset run 4 [concat [lindex $run 4] [list $inst]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $x_min $x_max $y [$inst getOrient] [list $inst]]
            }
        }
        if {[llength $run]} { lappend runs $run }
    }
    return $runs
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} \
    [lmap name $flow::fillers { if {[string match *fill_* $name]} { [ord::get_db] findMaster $name } else continue }]]

# A cell that takes over a net's loads stands at their mean, so that the
# old driver keeps its wire and the new cell drives a short one. The others
# stand at the mean of their input nets' drivers, of their own loads, or
# beside another new cell, as the list says.
proc flow::mean_place {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $iterms]} { error "eco: no pins to place by" }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc flow::anchor_place {inst anchor output_pin} {
    set pins {}
    switch -- $anchor {
        loads - fanout {
            foreach iterm [[[$inst findITerm $output_pin] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend pins $iterm }
            }
        }
        inputs {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { lappend pins $other }
                }
            }
        }
        default {
            set other [[ord::get_db_block] findInst $anchor]
            if {$other eq "NULL"} { error "eco: no cell $anchor to place [$inst getName] by" }
            set pins [lmap iterm [$other getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        }
    }
    foreach iterm $pins {
        if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
            error "eco: [$inst getName] is placed by [[$iterm getInst] getName], which is not placed yet"
        }
    }
    return [flow::mean_place $pins]
}

set placing [lmap inst $new_cells { if {[dict get $anchors [$inst getName]] eq "loads"} { set inst } else continue }]
foreach inst $new_cells {
    if {[dict get $anchors [$inst getName]] ne "loads"} { lappend placing $inst }
}
foreach inst $new_cells { $inst setPlacementStatus NONE }

foreach inst $placing {
    set width [[$inst getMaster] getWidth]
    set name [$inst getName]
    lassign [flow::anchor_place $inst [dict get $anchors $name] [dict get $output_pins $name]] centre_x centre_y
    set best {}
    foreach run [flow::fill_runs $fill_masters] {
        lassign $run x_min x_max y orient fills
        if {$x_max - $x_min < $width} continue
        set x [expr {max($x_min, min($x_max - $width, round($centre_x - $width / 2.0)))}]
        set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orient $fills]
        }
    }
    if {![llength $best]} { error "eco: no fill run holds [$inst getName]" }
    lassign $best distance x y orient fills

    # The fill under the cell goes, and the rest of that fill's span gets
    # plain fill again
    set span_min Inf
    set span_max -Inf
    foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
        set span_min [expr {min($span_min, [$box xMin])}]
        set span_max [expr {max($span_max, [$box xMax])}]
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set index 0
    foreach {gap_min gap_max} [list $span_min $x [expr {$x + $width}] $span_max] {
        set at $gap_min
        foreach spacer $spacers {
            while {$at + [$spacer getWidth] <= $gap_max} {
                set fill [odb::dbInst_create $block $spacer ECO_FILL_[$inst getName]_$index]
                $fill setOrient $orient
                $fill setLocation $at $y
                $fill setPlacementStatus PLACED
                set at [expr {$at + [$spacer getWidth]}]
                incr index
            }
        }
        if {$at != $gap_max} { error "eco: fill gap beside [$inst getName] left open" }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco: %s at (%.2f, %.2f) um, %.1f um from (%.2f, %.2f), %d fill cells again" \
        [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}] \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $index]
}

global_connect
flow::check_legal

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $flow::build/reports/$stage.congestion.rpt

# Antennas on rerouted nets must be cured without cells, since any cell
# beyond the list would change the frozen layout. The make include gives
# the router's options for that.
set route_options {}
if {[info exists ::env(FLOW_ROUTE_OPTIONS)]} { set route_options $::env(FLOW_ROUTE_OPTIONS) }
set drc_report $flow::build/reports/$stage.drc.rpt
detailed_route -bottom_routing_layer [lindex $flow::signal_layers 0] \
    -top_routing_layer [lindex $flow::signal_layers end] \
    -output_drc $drc_report -verbose 1 {*}$route_options
set in [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
if {$violations} { error "eco: $violations routing violations left, see $drc_report" }

tee -variable said -quiet [list check_antennas -report_file $flow::build/reports/$stage.antenna.rpt]
puts -nonewline $said
if {![regexp {Found (\d+) net violations} $said -> antenna_nets]} { error "eco: no antenna count in the check's output" }
if {$antenna_nets} { error "eco: $antenna_nets nets over their antenna ratio" }

set added {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $cell_names || [$inst getMaster] in $fill_masters} continue
    if {![dict exists $cells_before [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added]} { error "eco: cells beyond the change list: $added" }

set shapes_after [flow::wire_shapes]
set rerouted {}
dict for {name shape} $shapes_after {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} { lappend rerouted $name }
}
set beyond [lmap name $rerouted { if {[dict exists $touched $name]} continue; set name }]
puts "eco: [llength $rerouted] nets have new wires, [llength $beyond] of them beyond the change list"
foreach name $beyond { puts "eco:   rerouted beside the change: $name" }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

flow::check_supplies
detailed_route -check_only -output_drc $flow::build/reports/$stage.final_drc.rpt
flow::save_stage $stage
flow::write_netlist $stage

flow::read_constraints
flow::extract_routed $stage
flow::constrain_behind_tree
dict for {name pin} $output_pins {
    report_checks -through [get_pins $name/$pin] -path_delay max -format full_clock_expanded
    report_checks -through [get_pins $name/$pin] -path_delay min -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
