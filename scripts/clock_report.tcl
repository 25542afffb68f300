source flow/common.tcl
source flow/trunk_guides.tcl
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# DESIGN AT SS
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
foreach lib [concat [kit_libs L SS] [kit_libs SL SS] $macro_libs] { read_liberty $lib }

# PARASITICS
# They come before the SDC, which places the port budgets at the mean clock arrival of the built tree. Without a
# SPEF, clock wires are estimated as M6, the layer of the nets above the leaves, and the trunk nets at their
# rule's width, as the clock tree stage does.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given), clock wires as M6"
    if {![info exists ::env(CHECK_DEFAULT_WIDTH)]} {
        trunk_wide_parasitics
        append parasitics ", nets with a non-default rule at its width"
    }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SINKS
# Every flop clock pin and every SRAM clock pin. The clock gates are tree nodes, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} { lappend sinks $pin }
}
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *]] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend sinks $pin }
    }
}

# LATENCY AT EACH SINK
set latencies {}
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked "$name (clocks: [expr {[llength $clocks] ? [join $clocks] : "none"}], arrival $arrival)"
        continue
    }
    dict lappend latencies [lindex $clocks 0] [list $name $arrival]
}

# TAPS
# The buffers at the ends of the H-tree, placed and named clock_tap_* by the clock tree stage. A clock with taps has
# the insertion of its latest and earliest sink split at the tap and compared with the budget of each part.
set tap_budget 190                        ;# ps, port to the tap output
set below_budget 130                      ;# ps, tap output to the sink, gates included
set margin_budget 30                      ;# ps, left of the insertion cap
set taps [lmap cell [get_cells -quiet clock_tap_*] { get_full_name $cell }]
set tapped_clocks {}
foreach tap $taps {
    foreach clock [get_property [get_pins -of_objects [get_cells $tap] -filter "direction == output"] clocks] {
        dict set tapped_clocks [get_full_name $clock] 1
    }
}

# The tap on the clock path of a sink, found by walking the path up from the sink, and the edge at the tap's output
# that reaches the sink's rising edge. An inverter on the way flips the edge.
proc tap_above {sink} {
    set pin [get_pins $sink]
    set edge rise
    while {1} {
        set driver ""
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $candidate direction] eq "output"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] in $::taps} { return [list $driver $edge] }
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $candidate clocks]]} { set input $candidate }
        }
        if {$input eq ""} { return "" }
        foreach arc [get_timing_edges -from $input -to $driver] {
            if {[get_property $arc sense] eq "negative_unate"} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        }
        set pin $input
    }
}

# REPORT
puts "database $::env(CHECK_ODB)"
puts "parasitics $parasitics"
puts "late latency at SS with the grade's derates, from the clock port to each flop and SRAM clock pin"
puts "limits: insertion $insertion_limit ps, skew $skew_limit ps\n"
set failures {}
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    if {![dict exists $latencies $clock]} {
        puts "$clock: no sink found"
        lappend failures "$clock reaches no sink"
        continue
    }
    set ranked [lsort -real -index 1 [dict get $latencies $clock]]
    set times [lmap entry $ranked { lindex $entry 1 }]
    set latest [lindex $times end]
    set earliest [lindex $times 0]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    puts "$clock: [llength $times] sinks"
    puts [format "    insertion max %.1f ps, min %.1f ps, mean %.1f ps, skew %.1f ps" $latest $earliest $mean $skew]
    puts "    latest sinks"
    foreach entry [lreverse [lrange $ranked end-9 end]] { puts [format "        %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts "    earliest sinks"
    foreach entry [lrange $ranked 0 9] { puts [format "        %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }

    # Budget parts at the latest and the earliest sink
    if {[dict exists $tapped_clocks $clock]} {
        set parts {}
        set names {}
        foreach entry [list [lindex $ranked end] [lindex $ranked 0]] {
            lassign $entry name arrival
            set tap [tap_above $name]
            if {$tap eq ""} {
                lappend failures "$clock: no tap on the clock path of $name"
                continue
            }
            lassign $tap tap_pin edge
            set at_tap [get_property $tap_pin arrival_max_$edge]
            lappend parts [list $at_tap [expr {$arrival - $at_tap}] [expr {$insertion_limit - $arrival}]]
            lappend names "$name below [get_full_name [get_cells -of_objects $tap_pin]]"
        }
        if {[llength $parts] == 2} {
            lassign $parts late early
            puts [format "    budget parts in ps %17s %10s %8s" latest earliest budget]
            foreach index {0 1 2} label {"port to the tap" "tap to the sink" "left of the cap"} \
                budget [list $tap_budget $below_budget $margin_budget] {
                set values [list [lindex $late $index] [lindex $early $index]]
                set miss ""
                if {$index < 2 && [tcl::mathfunc::max {*}$values] > $budget} { set miss over }
                if {$index == 2 && [tcl::mathfunc::min {*}$values] < $budget} { set miss short }
                puts [format "        %-20s %10.1f %10.1f %8s  %s" $label {*}$values $budget $miss]
            }
            puts "    latest sink [lindex $names 0]"
            puts "    earliest sink [lindex $names 1]"
        }
    } else {
        puts "    no taps on this clock, so no budget parts"
    }
    if {$latest > $insertion_limit} { lappend failures [format "%s insertion %.1f ps over %s ps" $clock $latest $insertion_limit] }
    if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit] }
}
if {![llength $sinks]} { lappend failures "no flop or SRAM clock pin found" }
if {![llength $taps]} { lappend failures "no clock tap found" }
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without exactly one propagated clock"
    puts "\nsinks without exactly one propagated clock"
    foreach line [lrange $unclocked 0 19] { puts "    $line" }
}

puts ""
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL clock_report: $failure" }
    exit 1
}
puts "PASS clock_report"
