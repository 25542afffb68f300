source flow/common.tcl
read_db $build/cts.odb
load_corners
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# A placed SLVT clock buffer at a point in um, driven by a net and driving a new net named after it. The net
# needs a name of its own, since Verilog keeps instances and nets in one name space.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}
proc driver_of {pin} {
    foreach other [[$pin getNet] getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
    error "no driver on [[$pin getNet] getName]"
}
estimate_parasitics -placement

# MIXED CLOCK DRIVERS
# A tree buffer that drives registers beside other tree buffers or gates hands its registers to a buffer of their
# own. Otherwise their delay chain would stack on the chains of the subtree below, which put registers 117 ps past
# the latest group (runs/gse-setup-after-tree.rst).
set clock_group_buffer BUFx8_ASAP7_75t_SL
set mixed 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set registers {}
    set others 0
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        if {[regexp {^(SDFH|DFFHQN)} [[[$pin getInst] getMaster] getName]]} { lappend registers $pin } else { incr others }
    }
    if {![llength $registers] || !$others} continue
    set x 0.0
    set y 0.0
    foreach pin $registers {
        lassign [[$pin getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set net [clock_buffer clock_group_[incr mixed] $clock_group_buffer [expr {$x / [llength $registers] / $dbu}] \
        [expr {$y / [llength $registers] / $dbu}] $output]
    foreach pin $registers {
        $pin disconnect
        $pin connect $net
    }
}
puts "mixed clock drivers split: $mixed"
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each group of sinks with one driver is delayed by a chain of buffers at the driver's input until its mean latency
# at SS comes within one buffer delay of the latest group at the start. Later rounds correct the estimate.
proc sink_groups {} {
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        set clock [get_name [get_property $pin clocks]]
        dict lappend groups [list $clock [driver_of [sta::sta_to_db_pin $pin]]] [get_property $pin arrival_max_rise]
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
            set sta_pin [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
            set clock [get_name [get_property $sta_pin clocks]]
            dict lappend groups [list $clock [driver_of $pin]] [get_property $sta_pin arrival_max_rise]
        }
    }
    return $groups
}
# A driver that also clocks a gate is left alone, since its delay would move the gated groups too.
proc drives_gate {driver} {
    foreach pin [[[$driver findITerm [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet] getITerms] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]] && [$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set balance_step 12                       ;# ps, about one delay buffer at SS
set balance_rounds 3
set delays 0
set targets {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {group times} [sink_groups] {
        dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {![dict size $targets]} {
        dict for {group mean} $means {
            set clock [lindex $group 0]
            if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} { dict set targets $clock $mean }
        }
    }
    set added 0
    dict for {group mean} $means {
        lassign $group clock driver
        if {[dict get $targets $clock] - $mean < $balance_step || [drives_gate $driver]} continue
        set pin [$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]]
        lassign [$driver getLocation] x y
        for {set count [expr {int(([dict get $targets $clock] - $mean) / $balance_step)}]} {$count > 0} {incr count -1} {
            set output [clock_buffer clock_delay_[incr delays] $clock_delay_buffer [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [$pin getNet]]
            $pin disconnect
            $pin connect $output
            incr added
        }
    }
    puts "balance round $round: latest groups [dict map {clock time} $targets {format %.1f $time}], $added buffers added"
    if {!$added} break
}
detailed_placement

write_db $build/balance_tree.odb

# TIMING REPAIR WITH THE TREE
# The SDC is read again so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical repair buffers the long enable nets of the gate copies first. Setup repair then runs with the test
# ports low. Without an iteration limit it worked on the request_line paths for over 25 minutes, and with a limit
# of 100 it took 13 minutes (runs/gse-setup-after-tree.rst). Hold is repaired in the global route stage.
set_max_fanout 16 [current_design]
repair_design -max_wire_length 80
set test_ports {scan_en scan_mode}
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports $test_ports]
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
estimate_parasitics -placement
report_to balance_timing.txt {
    puts "CLOCKS"
    report_clock_latency
    puts "\nCONSTRAINTS"
    check_setup -verbose
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "\nHOLD AT SS AND FF, TEST PORTS FREE"
    report_worst_slack -min
    report_tns -min
    puts "\nWORST HOLD PATHS AT FF"
    report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
    set_case_analysis 0 [get_ports $test_ports]
    puts "\nSETUP AT SS, TEST PORTS LOW"
    report_worst_slack -max
    report_tns -max
    puts "\nWORST PATHS AT SS"
    report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
    puts "\nWORST PATH AT SS"
    report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew}
}
report_to balance_area.txt {
    report_design_area
    report_cell_usage
}
write_db $build/balance.odb
