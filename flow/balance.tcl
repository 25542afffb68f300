source flow/common.tcl
source flow/trunk_guides.tcl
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
trunk_wide_parasitics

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
trunk_wide_parasitics

# BALANCE
# The groups of sinks below each upper and lower buffer of the tree are brought towards the latest group's mean
# latency at SS. Every delay cell is a clock net above the leaves, to be routed on M6 and M7 like the tree, so a
# delay goes in at the highest buffer below which every group is early by at least one cell, and the buffers below
# it get only what is left. Gates and leaf buffers get none. A delay cell in front of a gate takes 5.4 fF off the
# lower buffer above it, which then clocks the gate's neighbours earlier, and the first tree of this kind grew from
# 643 to 3,664 delay cells over three rounds that way. Later rounds correct the estimate.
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
proc clock_input {inst} { $inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}] }

# The cells on the way from a group's driver up to its tap, the driver first. A group without a tap (apb_clk)
# has only its driver.
proc tree_path {driver} {
    set path [list $driver]
    set inst $driver
    while {![string match clock_tap_* [$inst getName]]} {
        set net [[clock_input $inst] getNet]
        set above ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set above [$pin getInst] } }
        if {$above eq "" || ![regexp {^clock_(tap|upper|lower|delay)_} [$above getName]]} {
            return [expr {[string match clock_tap_* [[lindex $path end] getName]] ? $path : [list $driver]}]
        }
        if {![string match clock_delay_* [$above getName]]} { lappend path $above }
        set inst $above
    }
    return $path
}
set clock_delay_buffer BUFx2_ASAP7_75t_SL
# A BUFx2 in front of a tree buffer takes 20 to 23 ps at SS with the grade, not the 12 ps once assumed, and with
# that figure the chains overshot the latest group by up to 30 ps.
set balance_step 22                       ;# ps
set balance_rounds 3
set delays 0
set delay_points 0
set targets {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    trunk_wide_parasitics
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

    # The least lead of the groups below each tree cell, and the cells from the taps down
    set lead {}
    set paths {}
    dict for {group mean} $means {
        lassign $group clock driver
        set path [tree_path $driver]
        dict set paths $driver $path
        set ahead [expr {[dict get $targets $clock] - $mean}]
        foreach inst $path {
            if {![dict exists $lead $inst] || $ahead < [dict get $lead $inst]} { dict set lead $inst $ahead }
        }
    }
    set added 0
    set given {}
    foreach offset {0 1 2 3} {
        dict for {driver path} $paths {
            if {$offset >= [llength $path]} continue
            set inst [lindex $path end-$offset]
            if {[dict exists $given $inst]} continue
            if {![regexp {^clock_(upper|lower)_} [$inst getName]]} {
                dict set given $inst 0.0
                continue
            }
            set above 0.0
            foreach ancestor [lrange $path [expr {[llength $path] - $offset}] end] {
                set above [expr {$above + [dict get $given $ancestor]}]
            }
            set count [expr {int(([dict get $lead $inst] - $above) / $balance_step)}]
            dict set given $inst [expr {$count * $balance_step}]
            if {$count < 1} continue
            set pin [clock_input $inst]
            lassign [$inst getLocation] x y
            for {} {$count > 0} {incr count -1} {
                set output [clock_buffer clock_delay_[incr delays] $clock_delay_buffer [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] [$pin getNet]]
                $pin disconnect
                $pin connect $output
                incr added
            }
            incr delay_points
        }
    }
    puts "balance round $round: latest groups [dict map {clock time} $targets {format %.1f $time}], $added delay cells\
        added, $delay_points places with delay cells so far"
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
trunk_wide_parasitics

# Electrical repair buffers the long enable nets of the gate copies first. Setup repair then runs with the test
# ports low. Without an iteration limit it worked on the request_line paths for over 25 minutes, and with a limit
# of 100 it took 13 minutes (runs/gse-setup-after-tree.rst). Hold is repaired in the global route stage.
set_max_fanout 16 [current_design]
repair_design -max_wire_length 80
set test_ports {scan_en scan_mode}
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
trunk_wide_parasitics
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports $test_ports]
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
estimate_parasitics -placement
trunk_wide_parasitics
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
