# ============================================================================
# clock_report.tcl : core clock insertion and skew across both levels
# ============================================================================
# FLOW_BLOCK names the top, FLOW_STAGE its database and FLOW_CORNERS the one
# corner of the session. FLOW_REPORT, if set, receives the table, and
# FLOW_TABLE its figures for the generated document.
# FLOW_FAULT=skew holds the skew to 0.05 ns, so that the check is seen to fail.

source flow/$::env(FLOW_BLOCK)/setup.tcl
if {[llength $flow::corners] != 1} { error "clock_report: one corner a session, not $flow::corners" }
set corner [lindex $flow::corners 0]
set fault [expr {[info exists ::env(FLOW_FAULT)] ? $::env(FLOW_FAULT) : ""}]

set max_insertion 6.0
set max_skew      0.7
switch -- $fault {
    ""      {}
    skew    { set max_skew 0.05 }
    default { error "unknown fault $fault" }
}

# The SRAM views are read as the floorplan stage wrote them, so that the
# check writes nothing into the block's build folder
proc flow::sram_views {} {
    set folder $flow::build/views
    set files [list $folder/$flow::sram_master.lef $folder/${flow::sram_master}_$flow::sram_corner.lib]
    foreach file $files {
        if {![file exists $file]} { error "clock_report: no view $file" }
    }
    return $files
}

# The constraints are read with ideal clocks and timed once before the
# propagated clocks, as in the clock stage. Read with propagated clocks at
# once, the SDC would meet the views' warning on tied pins and stop.
# A routed stage is read with its extracted wires, which must exist
set stage $::env(FLOW_STAGE)
set spef $flow::build/$stage.$corner.spef
set routed [expr {[scan $stage %d] >= 5}]
if {$routed && ![file exists $spef]} { error "clock_report: no extracted wires $spef" }
set wires [expr {$routed ? "extracted parasitics" : "placement parasitics"}]

proc flow::report_wires {} {
    if {$::routed} {
        foreach mode $flow::modes { read_spef -corner ${mode}_$::corner $::spef }
    } else {
        estimate_parasitics -placement
    }
}

flow::open_top_stage $stage
flow::read_constraints
flow::report_wires
worst_slack -max
flow::constrain_behind_tree
if {!$routed} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Arrivals at every sink of core_clk
# ----------------------------------------------------------------------------

# Late rise at each clock pin. A partition's flops follow its pin by the
# insertion of its timing view at the pin's slew, from the earliest flop's
# arc to the latest's.
set groups {}
set srams {}
set top {}
set unclocked 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} { incr unclocked; continue }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $flow::partition_master} {
        set slew [get_property $pin slew_max_rise]
        set inside [flow::view_insertion $corner $slew]
        set inside_min [flow::view_insertion $corner $slew min]
        lappend groups [list [get_full_name $cell] $arrival $slew $inside_min $inside \
            [expr {$arrival + $inside_min}] [expr {$arrival + $inside}] [get_property $pin arrival_min_rise]]
    } elseif {$master eq $flow::sram_master} {
        lappend srams [list [get_full_name $pin] $arrival]
    } else {
        lappend top $arrival
    }
}
if {[llength $groups] != 4 || [llength $srams] != 6 || ![llength $top]} {
    error "clock_report: [llength $groups] partitions, [llength $srams] SRAMs and [llength $top] registers on core_clk"
}

set sinks [concat $top [lmap entry $srams { lindex $entry 1 }] \
    [lmap entry $groups { lindex $entry 5 }] [lmap entry $groups { lindex $entry 6 }]]
set earliest [tcl::mathfunc::min {*}$sinks]
set latest   [tcl::mathfunc::max {*}$sinks]
set skew     [expr {$latest - $earliest}]

# ----------------------------------------------------------------------------
# Port registers of each interface
# ----------------------------------------------------------------------------

# A register's arrival is taken midway between early and late, as the port
# budgets take their mean. A partition's registers stand at its pin's
# arrival plus the middle of its view's two arcs, which carry no derate.
proc register_arrival {clock_pin} {
    set early [get_property $clock_pin arrival_min_rise]
    set late  [get_property $clock_pin arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property $cell ref_name] eq $flow::partition_master} {
        set slew [get_property $clock_pin slew_max_rise]
        set middle [expr {$middle + ([flow::view_insertion $::corner $slew] \
            + [flow::view_insertion $::corner $slew min]) / 2}]
    }
    return $middle
}

foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Registers that capture an interface's inputs or launch its outputs
proc port_registers {inputs outputs} {
    set scene [lindex [flow::scenes] 0]
    set found {}
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from [get_ports $inputs] -to [all_registers] -path_delay max \
                -group_path_count 100000 -scenes $scene] {
            lappend found [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max \
                -group_path_count 100000 -scenes $scene] {
            lappend found [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
        }
    }
    return [lsort -unique $found]
}

set interfaces {
    afe        core_clk {afe_bitstream*} {afe_dac_code* afe_excitation* afe_modulator_strobe afe_refcoil_drive}
    packetizer core_clk {pkt_ready} {pkt_data* pkt_valid pkt_last}
    fabric     hclk     {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} {hreadyout hresp hrdata*}
}
set interface_rows {}
foreach {name clock inputs outputs} $interfaces {
    set times {}
    foreach cell [port_registers $inputs $outputs] {
        if {![dict exists $clock_pin_of $cell]} { error "clock_report: no clock pin on $cell" }
        lappend times [register_arrival [dict get $clock_pin_of $cell]]
    }
    if {![llength $times]} { error "clock_report: no port registers on the $name interface" }
    lappend interface_rows [list $name $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The port budgets' reference: the mean arrival of each clock at its
# registers, as the SDCs take it
set reference_rows {}
foreach clock {core_clk hclk} {
    lappend reference_rows [list $clock [mean_clock_arrival $clock func_$corner]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Clock report of $flow::block $stage at $corner: core_clk, late rise, $wires"
lappend lines ""
lappend lines [format "%-36s %9s %9s %15s %17s" Sink "Pin (ns)" "Slew (ns)" "Own (ns)" "Flops (ns)"]
foreach entry [lsort -index 0 $groups] {
    lassign $entry name arrival slew inside_min inside first last
    lappend lines [format "%-36s %9.3f %9.3f %6.3f to %5.3f %7.3f to %6.3f" $name $arrival $slew \
        $inside_min $inside $first $last]
}
foreach entry [lsort -index 0 $srams] {
    lassign $entry name arrival
    lappend lines [format "%-36s %9.3f %9s %15s %17.3f" $name $arrival "" "" $arrival]
}
lappend lines [format "%-36s %9.3f %9s %15s %17.3f" "[llength $top] top registers, earliest" \
    [tcl::mathfunc::min {*}$top] "" "" [tcl::mathfunc::min {*}$top]]
lappend lines [format "%-36s %9.3f %9s %15s %17.3f" "[llength $top] top registers, latest" \
    [tcl::mathfunc::max {*}$top] "" "" [tcl::mathfunc::max {*}$top]]
lappend lines ""
lappend lines "Port budget reference, mean arrival at the clock's registers"
lappend lines ""
foreach row $reference_rows {
    lappend lines [format "%-12s %9.3f ns" {*}$row]
}
lappend lines ""
lappend lines "Port registers by interface, arrival midway between early and late"
lappend lines ""
lappend lines [format "%-12s %-9s %9s %9s %17s" Interface Clock Registers "Mean (ns)" "Range (ns)"]
foreach row $interface_rows {
    lassign $row name clock count mean first last
    lappend lines [format "%-12s %-9s %9d %9.3f %7.3f to %6.3f" $name $clock $count $mean $first $last]
}
lappend lines ""
lappend lines [format "%s: %d sinks from %.3f to %.3f ns, skew %.3f ns, %d register pins without an arrival" \
    $corner [llength $sinks] $earliest $latest $skew $unclocked]

set verdicts {}
foreach {name value limit} [list insertion $latest $max_insertion skew $skew $max_skew] {
    set state [expr {$value <= $limit ? "PASS" : "FAIL"}]
    lappend verdicts $state
    lappend lines [format "%s %s: %.3f ns at %s, limit %.2f ns" $state $name $value $corner $limit]
}

puts [join $lines \n]
if {[info exists ::env(FLOW_REPORT)] && $::env(FLOW_REPORT) ne ""} {
    set out [open $::env(FLOW_REPORT) w]
    puts $out [join $lines \n]
    close $out
}

# Figures for the generated document, one tab-separated row a sink group
if {[info exists ::env(FLOW_TABLE)] && $::env(FLOW_TABLE) ne ""} {
    set rows [list [list corner $corner $stage]]
    foreach entry [lsort -index 0 $groups] {
        lassign $entry name arrival slew inside_min inside first last early
        lappend rows [list partition $name $early $arrival $slew $inside_min $inside $first $last]
    }
    foreach entry [lsort -index 0 $srams] {
        lappend rows [list sram {*}$entry]
    }
    lappend rows [list top [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    foreach row $interface_rows { lappend rows [list interface {*}$row] }
    foreach row $reference_rows { lappend rows [list reference {*}$row] }
    lappend rows [list skew $earliest $latest $skew $max_insertion $max_skew]
    set out [open $::env(FLOW_TABLE) w]
    foreach row $rows { puts $out [join $row \t] }
    close $out
}
if {"FAIL" in $verdicts} { exit 1 }
