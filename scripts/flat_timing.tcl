# ============================================================================
# flat_timing.tcl : both levels timed flat on extracted wires
# ============================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [lindex $flow::corners 0]
proc stop {message} {
    puts "flat_timing: $::corner FAIL $message"
    exit 1
}
if {[llength $flow::corners] != 1} { stop "one corner a session, not $flow::corners" }

# ----------------------------------------------------------------------------
# Limits, and the deliberately wrong input
# ----------------------------------------------------------------------------

set max_insertion 6.0
set max_skew      0.7
set period_scale  1.0
set fault         [setting FLOW_FAULT ""]
switch -- $fault {
    ""      {}
    period  { set period_scale 0.5 }
    default { stop "unknown fault $fault" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set stage           [setting FLOW_STAGE 6_final]
set top_build       [setting FLOW_TOP_BUILD $flow::build]
set partition_build [setting FLOW_PARTITION_BUILD build/$flow::partition_master]
set top_wires       [setting FLOW_TOP_PARASITICS extracted]
if {$top_wires ni {extracted placement}} { stop "unknown top parasitics $top_wires" }
set estimate [expr {$top_wires eq "placement"}]

set top_netlist       $top_build/$stage.v
set top_spef          $top_build/$stage.$corner.spef
set top_database      $top_build/$stage.odb
set partition_netlist $partition_build/6_final.v
set partition_spef    $partition_build/6_final.view.$corner.spef
set sram_lef          $top_build/views/$flow::sram_master.lef
set sram_lib          $top_build/views/${flow::sram_master}_$flow::sram_corner.lib

# Every input present
set inputs [list $top_netlist $partition_netlist $partition_spef $sram_lef $sram_lib]
lappend inputs [expr {$estimate ? $top_database : $top_spef}]
foreach file $inputs {
    if {![file exists $file]} { stop "no file $file" }
}

# Loud note on estimates
if {$estimate} {
    foreach line {
        "****************************************************************"
        "ESTIMATE ONLY. The top's wires come from its placement and not"
        "from extraction, so no result of this run signs anything off."
        "****************************************************************"
    } { puts "flat_timing: $line" }
}

# ----------------------------------------------------------------------------
# Top wires estimated from placement
# ----------------------------------------------------------------------------

# The estimate goes through a SPEF file, which reaches the flat design
# just as an extracted top would
if {$estimate} {
    flow::read_kit 0
    read_liberty $sram_lib
    read_db $top_database
    flow::set_wires
    close [file tempfile top_spef .spef]
    estimate_parasitics -placement -spef_file $top_spef
} else {
    flow::read_kit
    read_lef $sram_lef
    read_liberty $sram_lib
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# The partitions link from their netlist, not their timing view. The
# hierarchy is kept so that each SPEF lands on its own instance.
dict set flow::macro_liberty $corner [list $sram_lib]
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $flow::block

# Partition instances
set partitions [lsort [lmap instance [[ord::get_db_block] getModInsts] { $instance getHierarchicalName }]]
if {![llength $partitions]} { stop "no instance of $flow::partition_master in $top_netlist" }

# Scenes, with ideal clocks until the wires are in
flow::read_constraints

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Top, then each partition
set spef_reads [list [list $top_spef]]
foreach instance $partitions {
    lappend spef_reads [list -path $instance $partition_spef]
}
foreach options $spef_reads {
    tee -variable said -quiet [list read_spef {*}$options]
    puts -nonewline $said
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $said found]} { stop "read_spef $options: $found" }
}
if {$estimate} { file delete $top_spef }

# The first timing warns of nets without parasitics, which the count below
# judges. It runs before the SDCs are read again, since they stop on any
# warning.
worst_slack -max
flow::constrain_behind_tree

# Shorter core_clk of the fault
if {$period_scale != 1.0} {
    foreach mode $flow::modes {
        set_mode $mode
        set period [get_property [get_clocks core_clk] period]
        create_clock -name core_clk -period [expr {$period * $period_scale}] [get_ports core_clk]
    }
    set_mode [lindex $flow::modes 0]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

proc tied {pin} {
    set port [get_property $pin liberty_port]
    return [expr {$port ne "" && [get_property $port function] in {0 1}}]
}

# Drivers without parasitics
tee -variable said -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        "$said\n" -> bare_count bare_text partial_count partial_text]} {
    stop "report_parasitic_annotation gave no counts"
}
set bare_drivers [lsearch -all -inline -not [lmap line [split $bare_text \n] { string trim $line }] ""]
if {[llength $bare_drivers] != $bare_count} {
    stop "report_parasitic_annotation listed [llength $bare_drivers] of $bare_count drivers"
}

# A driver whose net reaches no other pin has no wire to annotate. The
# placement estimate leaves out the nets of tie cells, which carry constants
# and are not timed, so in that mode they are counted apart.
set block [ord::get_db_block]
set unwired 0
set tie_nets 0
set bare_nets {}
foreach name $bare_drivers {
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL"} { stop "report_parasitic_annotation named $name, which is no pin" }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr unwired
    } elseif {$estimate && [llength [get_pins -quiet $name]] && [tied [get_pins $name]]} {
        incr tie_nets
    } else {
        lappend bare_nets [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Slack by mode
# ----------------------------------------------------------------------------

proc worst_path {scene delay {group ""}} {
    set options [list -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {$group ne ""} { lappend options -path_group $group }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

# Slack and worst paths
set slacks {}
foreach mode $flow::modes {
    set scene ${mode}_$corner
    dict set slacks $scene setup_wns [worst_slack -max -scene $scene]
    dict set slacks $scene setup_tns [total_negative_slack -max -scene $scene]
    dict set slacks $scene hold_wns  [worst_slack -min -scene $scene]
    dict set slacks $scene hold_tns  [total_negative_slack -min -scene $scene]
    dict set slacks $scene setup     [worst_path $scene max]
    dict set slacks $scene hold      [worst_path $scene min]
    dict set slacks $scene recovery  [worst_path $scene max asynchronous]
    dict set slacks $scene removal   [worst_path $scene min asynchronous]
}

# ----------------------------------------------------------------------------
# Slack through the partition port groups
# ----------------------------------------------------------------------------

# Worst paths through each group's pins on every partition instance, the
# budgets' split of the partition boundary
set port_groups {
    core_rst_n   {core_rst_n}
    phase        {phase_*}
    bitstream    {bitstream*}
    cfg_inputs   {cfg_valid cfg_write cfg_addr* cfg_wdata*}
    cfg_outputs  {cfg_ready cfg_ack cfg_rdata*}
    rail         {rail_*}
    dac_code     {dac_code*}
    scan_in      {scan_in*}
    scan_out     {scan_out*}
}

proc group_slack {scene delay pins} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set group_slacks {}
foreach {group patterns} $port_groups {
    set pins {}
    foreach instance $partitions {
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $instance/$pattern] }
    }
    if {![llength $pins]} { stop "no pins of port group $group" }
    foreach mode $flow::modes {
        set scene ${mode}_$corner
        dict set group_slacks $group $scene [list [group_slack $scene max $pins] [group_slack $scene min $pins]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals at every sink of core_clk
# ----------------------------------------------------------------------------

# Late rise at each register and SRAM clock pin of both levels, scene by
# scene. The pin properties give the worst over all scenes, so each scene's
# arrival is read from report_arrival instead.
proc sink_level {pin} {
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && $instance in $::partitions} {
        return $instance
    }
    if {[get_property [get_property $pin instance] ref_name] eq $::flow::sram_master} { return SRAMs }
    return top
}

# Arrivals, tied pins and unclocked pins
set sinks [all_registers -clock core_clk -clock_pins]
set arrivals {}
foreach mode $flow::modes {
    set scene ${mode}_$corner
    set levels {}
    set tied_pins 0
    set unclocked {}
    foreach pin $sinks {
        tee -variable said -quiet [list report_arrival -scene $scene -digits 6 $pin]
        if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $said -> late]} {
            dict lappend levels [sink_level $pin] $late
            continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [tied $drivers]} {
            incr tied_pins
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    dict set arrivals $scene [dict create levels $levels tied $tied_pins unclocked $unclocked]
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

set lines {}
set failed {}
proc verdict {name ok detail} {
    lappend ::lines "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { lappend ::failed $name }
}
proc ns {value} { format %.3f $value }

# Inputs
set title "Flat timing of $flow::block $stage at $corner"
if {$estimate} { append title ", ESTIMATE with the top's wires from placement" }
if {$fault ne ""} { append title ", fault $fault" }
lappend lines $title ""
set top_wires_from [expr {$estimate ? "wires from $top_database" : $top_spef}]
lappend lines [format "%-18s %s, %s" Top $top_netlist $top_wires_from]
lappend lines [format "%-18s %s, %s" Partition $partition_netlist $partition_spef]
lappend lines [format "%-18s %s" Instances $partitions]
lappend lines ""

# Slack table
lappend lines [format "%-20s %10s %10s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" \
    "Hold WNS" "Hold TNS" Recovery Removal]
dict for {scene values} $slacks {
    set row [list $scene]
    foreach key {setup_wns setup_tns hold_wns hold_tns} { lappend row [ns [dict get $values $key]] }
    foreach key {recovery removal} {
        set path [dict get $values $key]
        lappend row [expr {[llength $path] ? [ns [lindex $path 0]] : "none"}]
    }
    lappend lines [format "%-20s %10s %10s %10s %10s %10s %10s" {*}$row]
}
lappend lines ""

# Worst paths
lappend lines "Worst paths (ns)"
dict for {scene values} $slacks {
    foreach key {setup hold recovery removal} {
        set path [dict get $values $key]
        if {![llength $path]} continue
        lassign $path slack start end
        lappend lines [format "%-20s %-8s %8s  %s -> %s" $scene $key [ns $slack] $start $end]
    }
}
lappend lines ""

# Port groups
lappend lines "Worst slack through the partition port groups (ns)"
set header [list "Port group"]
foreach mode $flow::modes { lappend header "$mode setup" "$mode hold" }
lappend lines [format "%-14s [string repeat { %12s} [expr {[llength $header] - 1}]]" {*}$header]
dict for {group scenes} $group_slacks {
    set row [list $group]
    dict for {scene pair} $scenes {
        foreach slack $pair {
            if {$slack eq ""} { lappend row none } else { lappend row [ns $slack] }
        }
    }
    lappend lines [format "%-14s [string repeat { %12s} [expr {[llength $row] - 1}]]" {*}$row]
}
lappend lines ""

# Arrivals by level
lappend lines "core_clk arrivals, late rise (ns)"
lappend lines [format "%-20s %-10s %6s %9s %9s" Scene Level Sinks Earliest Latest]
set clock_figures {}
dict for {scene values} $arrivals {
    set all {}
    set levels [dict get $values levels]
    foreach level [concat top SRAMs $partitions] {
        if {![dict exists $levels $level]} continue
        set times [dict get $levels $level]
        lappend all {*}$times
        lappend lines [format "%-20s %-10s %6d %9s %9s" $scene $level [llength $times] \
            [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]]
    }
    if {[llength $all]} {
        set figures [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
        dict set clock_figures $scene $figures
    }
}
lappend lines ""

# Annotation verdict
verdict parasitics [expr {![llength $bare_nets] && !$partial_count}] \
    [format "%d nets with wire lack parasitics, %d drivers partly annotated, %d drivers without wire" \
        [llength $bare_nets] $partial_count $unwired]
if {$tie_nets} {
    lappend lines "NOTE parasitics: $tie_nets tie-cell nets have no estimate, which leaves them out"
}
foreach name [lrange $bare_nets 0 9] { lappend lines "  no parasitics on $name" }

# Slack verdicts
dict for {scene values} $slacks {
    foreach check {setup hold} {
        set wns [dict get $values ${check}_wns]
        if {![llength [dict get $values $check]]} {
            verdict "$check $scene" 0 "no paths found"
        } else {
            verdict "$check $scene" [expr {$wns >= 0}] "worst slack [ns $wns] ns"
        }
    }
    foreach check {recovery removal} {
        set path [dict get $values $check]
        if {![llength $path]} continue
        verdict "$check $scene" [expr {[lindex $path 0] >= 0}] "worst slack [ns [lindex $path 0]] ns"
    }
}

# Clock verdicts
set insertion 0.0
set skew      0.0
dict for {scene values} $arrivals {
    set unclocked [dict get $values unclocked]
    set detail "[llength $sinks] pins, [dict get $values tied] tied, [llength $unclocked] without an arrival"
    if {[llength $unclocked]} { append detail ", such as [lrange $unclocked 0 4]" }
    verdict "sinks $scene" [expr {![llength $unclocked] && [dict exists $clock_figures $scene]}] $detail
    if {![dict exists $clock_figures $scene]} continue
    lassign [dict get $clock_figures $scene] earliest latest count
    set insertion [expr {max($insertion, $latest)}]
    set skew      [expr {max($skew, $latest - $earliest)}]
    verdict "insertion $scene" [expr {$latest <= $max_insertion}] \
        [format "%.3f ns, limit %.2f ns" $latest $max_insertion]
    verdict "skew $scene" [expr {$latest - $earliest <= $max_skew}] \
        [format "%.3f ns from %.3f to %.3f ns over %d sinks, limit %.2f ns" \
            [expr {$latest - $earliest}] $earliest $latest $count $max_skew]
}

# Summary line
set setup_wns [tcl::mathfunc::min {*}[lmap {scene values} $slacks { dict get $values setup_wns }]]
set hold_wns  [tcl::mathfunc::min {*}[lmap {scene values} $slacks { dict get $values hold_wns }]]
set summary [format "setup %.3f ns, hold %.3f ns, insertion %.3f ns, skew %.3f ns" \
    $setup_wns $hold_wns $insertion $skew]
if {$estimate} { set summary "ESTIMATE, top wires from placement, $summary" }
set failed_checks [lsort -unique [lmap name $failed { lindex $name 0 }]]
if {[llength $failed]} {
    set final "flat_timing: $corner FAIL [join $failed_checks {, }] ($summary)"
} else {
    set final "flat_timing: $corner PASS $summary"
}
lappend lines "" $final

# Report
set text [join $lines \n]
set report [setting FLOW_REPORT ""]
if {$report ne ""} {
    set out [open $report w]
    puts $out $text
    close $out
}
puts $text
if {[llength $failed]} { exit 1 }
