# Clock path trace: a diagnostic, not a check. For each sink named in TRACE_SINKS it walks the clock path back to
# the clock port and prints, from the port down, the arrival at every pin (late, at SS with the grade's derates,
# as clock_report.tcl reads it), each cell's delay, each net's wire delay and routed length per layer, and where
# each cell stands. Through an inverter the edge flips, so each pin's arrival is read for the edge that reaches
# the sink's rising edge.
source flow/common.tcl
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq ""} { error "clock_trace.tcl needs CHECK_SPEF: the wire delays are the point of the trace" }
if {![info exists ::env(TRACE_SINKS)] || ![llength $::env(TRACE_SINKS)]} { error "TRACE_SINKS names no sink" }

read_db $::env(CHECK_ODB)
foreach lib [concat [kit_libs L SS] [kit_libs SL SS] $macro_libs] { read_liberty $lib }
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]

# Routed length per layer in um, vias left out, as in clock_layers.tcl.
proc layer_lengths {dbnet} {
    set lengths {}
    set wire [$dbnet getWire]
    if {$wire eq "NULL"} { return "no wire" }
    $::decoder begin $wire
    set last ""
    while {[set code [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$::decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                if {$length > 0} { dict incr lengths [[$::decoder getLayer] getName] $length }
            }
            set last $point
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [join [lmap {layer length} $lengths { format "%s %.1f" $layer [expr {double($length) / $micron}] }] ", "]
}

proc arrival {pin edge} { return [get_property $pin arrival_max_$edge] }

proc trace {name} {
    set pin [get_pins $name]
    if {$pin eq ""} { error "no pin $name" }
    set edge rise
    set rows {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set at [arrival $pin $edge]
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} { set driver $candidate }
        }
        set dbnet [sta::sta_to_db_net $net]
        set fanout [expr {[llength [get_pins -of_objects $net]] - ($driver eq "" ? 0 : 1)}]
        if {$driver eq ""} {
            lappend rows [format "%8.1f  %-8s %-52s net %s from the port, fanout %d, routed %s" $at $edge \
                [get_full_name $pin] [get_full_name $net] $fanout [layer_lengths $dbnet]]
            break
        }
        set driven_at [arrival $driver $edge]
        lappend rows [format "%8.1f  %-8s %-52s net %s, fanout %d, wire %.1f ps, routed %s" $at $edge \
            [get_full_name $pin] [get_full_name $net] $fanout [expr {$at - $driven_at}] [layer_lengths $dbnet]]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input ""
        foreach candidate [get_pins -of_objects $cell] {
            if {[get_property $candidate direction] eq "input" && [llength [get_property $candidate clocks]]} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} { error "no clocked input on [get_full_name $cell]" }
        set input_edge [expr {[string match *INV* $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set location [[sta::sta_to_db_inst $cell] getLocation]
        lappend rows [format "%8.1f  %-8s %-52s %s at (%.1f, %.1f), cell %.1f ps" $driven_at $edge \
            [get_full_name $driver] $master [expr {[lindex $location 0] / 1000.0}] \
            [expr {[lindex $location 1] / 1000.0}] [expr {$driven_at - [arrival $input $input_edge]}]]
        set pin $input
        set edge $input_edge
    }
    puts "clock path to $name, from the port"
    foreach row [lreverse $rows] { puts $row }
    puts ""
}

puts "database $::env(CHECK_ODB), parasitics $spef"
puts "late arrivals at SS with the grade's derates, in ps; the falling edge of the clock port is at half the period\n"
foreach sink $::env(TRACE_SINKS) { trace $sink }
