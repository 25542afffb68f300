source flow/common.tcl
source flow/trunk_guides.tcl
read_db $build/balance.odb
load_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use
set test_ports {scan_en scan_mode}
# Pin access took 35 minutes on four threads (run gse-groute-1); this stage runs on six.
set_thread_count 6

# SCAN CHAIN ORDER
# A scan input whose flop hangs on another leaf driver than the flop before it misses hold at FF by up to 76 ps,
# since the clock derates act on both branches below their common point. Each chain is therefore ordered by leaf
# driver, in the order in which the drivers first appear along it, so that most links join flops of one driver. The
# last flop, which is no synchronizer's first stage, stays last. Buffers left driving nothing are removed.
set block [ord::get_db_block]
proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}
proc clock_driver {flop} {
    foreach pin [[[$flop findITerm CLK] getNet] getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
    error "no clock driver for [$flop getName]"
}
set out [open $reports/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head [[$first findITerm SI] getNet]
    set flops {}
    for {set flop $first} {$flop ne ""} {set flop [scan_successor [[$flop findITerm QN] getNet]]} { lappend flops $flop }
    set groups {}
    set hops_before 0
    set previous ""
    foreach flop [lrange $flops 0 end-1] {
        set driver [clock_driver $flop]
        if {$driver ne $previous} { incr hops_before }
        set previous $driver
        dict lappend groups [$driver getName] $flop
    }
    set order [concat {*}[dict values $groups] [lindex $flops end]]
    if {[llength $order] != [llength $flops]} { error "chain $chain: order lost flops" }
    set net $head
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    puts $out [format "chain %2d %6d flops, runs of one leaf driver %6d before, %6d after" $chain \
        [llength $flops] $hops_before [dict size $groups]]
}
close $out
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        incr unloaded
    }
}
puts "scan chains ordered by leaf driver, $unloaded buffers without loads removed"

# HOLD REPAIR BEFORE ROUTING
# Repair on global-route parasitics reroutes every new net at once, and repair_design alone ran for over 20 minutes
# there (run gse-groute-2). repair_timing -hold times the whole design twice for every buffer, about a second each,
# and 17,451 endpoints failed hold here (13,751 of them scan inputs), so it made no visible progress in 20 minutes
# (runs gse-groute-3 and 4). Hold is therefore fixed here in batches on placement parasitics: each failing endpoint
# gets a chain of delay cells in front of it, sized from its own slack at the worst corner. Functional endpoints
# get one only where their setup slack can carry it, and the rest are left to the ECO stage.
set hold_delay_cells {HB4xp67_ASAP7_75t_L 25.0 HB3xp67_ASAP7_75t_L 19.0 HB2xp67_ASAP7_75t_L 13.5 HB1xp67_ASAP7_75t_L 8.5}
set hold_setup_reserve 3.0                ;# setup slack needed per ps of added hold delay on a functional endpoint
set hold_rounds 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_delays 0
proc hold_chain {iterm need} {
    set cells {}
    foreach {master delay} $::hold_delay_cells {
        while {$need >= $delay} {
            lappend cells $master
            set need [expr {$need - $delay}]
        }
    }
    if {$need > 0} { lappend cells [lindex $::hold_delay_cells end-1] }
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    foreach master $cells {
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] hold_delay_[incr ::hold_delays]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block hold_delay_${::hold_delays}_output]
        [$inst findITerm Y] connect $net
    }
    $iterm connect $net
    return [llength $cells]
}
# No estimate reads the trunk's rule, and at the default width the taps came 54 ps apart instead of 14 ps, so
# every estimate below is followed by the rule's own model on the trunk nets, as in the tree and balance stages.
for {set round 1} {$round <= $hold_rounds} {incr round} {
    estimate_parasitics -placement
    trunk_wide_parasitics
    set fixed 0
    set skipped 0
    set added 0
    # Slacks are read before any change, since an edit invalidates the paths and retimes the design. A setup query
    # also invalidates the hold paths, so it comes after them.
    set failing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend failing [list [get_property $path endpoint] [get_property $path slack]]
    }
    set failing [lmap entry $failing { list {*}$entry [get_property [lindex $entry 0] slack_max] }]
    foreach entry $failing {
        lassign $entry pin slack setup
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set need [expr {$hold_margin - $slack}]
        if {[[$iterm getMTerm] getName] ni {SI SE} && $setup ne "INF" && $setup < $hold_setup_reserve * $need} {
            incr skipped
            continue
        }
        incr added [hold_chain $iterm $need]
        incr fixed
    }
    puts "hold round $round: $fixed endpoints delayed with $added cells, $skipped left for lack of setup slack"
    if {!$fixed} break
}
detailed_placement
global_connect

# SLEW AND LOAD REPAIR
# Legalisation moves hold cells away from their endpoints in crowded rows, and the weak delay cells then drove up to
# 797 ps of slew on global-route parasitics (run gse-groute-8). Repaired only after detailed routing, 19,905 slew and
# load violators took 5,051 buffers, whose 22,046 nets the ECO stage's incremental global route had not rerouted after
# 43 minutes (run gse-eco-1). They are therefore repaired here, on placement parasitics, before any wire is laid.
estimate_parasitics -placement
trunk_wide_parasitics
set start [clock seconds]
repair_design
puts "repair_design before routing took [expr {[clock seconds] - $start}] s"
detailed_placement
global_connect
estimate_parasitics -placement
trunk_wide_parasitics
report_worst_slack -min
report_tns -min

# CLOCK RULES
# The router demotes a congested net with a non-default rule only after its congestion passes, and then starts them
# all again: in run gse-groute-10 it demoted clock_trunk_2_output and clock_trunk_3_output, at about 20 minutes a
# round, and was on its third round when it was stopped. Routed at the default width instead (gse-groute-11), the
# trunk and H-tree took the clock insertion from 447.8 ps (gse-final-2, wide trunk) to 716.6 ps (gse-final-4). The
# global router therefore routes the trunk and H-tree nets with their rule taken off, on M6 and M7 like every clock
# net above the leaves, and the rule is put back on each of them right after it, so that the detailed router draws
# them at 0.16 um with double spacing on the guides it was given. The rule's demotion inside the global router
# never reaches the database, so the detailed router reads only what is set here.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
}
puts "non-default rule taken off [expr {[llength $ndr_nets] / 2}] clock nets for global routing"

# LAYERS
routing_layers

# GLOBAL ROUTE
# With the hold chains in, the router's extra passes slowed from one minute to ten each and had not removed the
# overflow after 28 passes and 96 minutes (run gse-groute-5). This pass therefore keeps the route after 15 passes
# with the overflow it has, which the final congestion report in the log gives, and the detailed router resolves
# the rest.
# The nets of the worst paths detoured round the congested middle (see below), so the router's congestion passes
# give the tenth of nets with the least setup slack their pick of the edges.
source flow/pin_keepout.tcl
add_clock_gate_keepouts
set start [clock seconds]
pin_access
global_route -congestion_report_file $reports/groute_congestion.rpt -congestion_iterations 15 -allow_congestion \
    -critical_nets_percentage 10 -verbose
puts "global route took [expr {[clock seconds] - $start}] s"
foreach {net rule} $ndr_nets { $net setNonDefaultRule $rule }
puts "non-default rule put back on [expr {[llength $ndr_nets] / 2}] clock nets for detailed routing:\
    [join [lmap {net rule} $ndr_nets { $net getName }] {, }]"

# Slew repair on the global route's own parasitics reroutes every net it changes, and in run gse-groute-11 it had
# not reported its first tenth of the nets after 16 minutes (85 s for all of them on placement parasitics). What
# the route leaves over the slew limit is repaired by the ECO stage on the extracted database.

# CHECKS
check_placement -verbose
estimate_parasitics -global_routing
trunk_wide_parasitics
report_to groute_timing.txt {
    puts "CONSTRAINTS"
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
report_to groute_area.txt {
    report_design_area
    report_cell_usage
}
write_db $build/groute.odb
