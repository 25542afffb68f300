source flow/common.tcl
source flow/parasitics.tcl
read_db $build/droute.odb
load_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
routing_layers
set block [ord::get_db_block]
set test_ports {scan_en scan_mode}

# ROUTED PARASITICS
extracted_parasitics $build/droute.odb $build/droute.spef

proc report_slack {title} {
    puts "$title"
    report_worst_slack -min
    report_tns -min
    set_case_analysis 0 [get_ports $::test_ports]
    report_worst_slack -max
    report_tns -max
    unset_case_analysis [get_ports $::test_ports]
    report_check_types -max_slew -max_capacitance -violators
}
report_to eco_before.txt { report_slack "BEFORE THE ECO" }

# REPAIR
# Every instance's master and place are noted, so that the nets of new, resized or moved cells can be rerouted.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The router's congestion passes run again at every call that leaves overflow, 50 unless set: the incremental route
# of gse-eco-1 had not ended after 43 minutes. They are held at two, and the detailed router takes what is left.
# The trunk and H-tree nets keep their non-default rule for the detailed router only, as in the global routing
# stage: the global router would demote them one at a time and start its passes again after each.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
}
global_route -start_incremental -congestion_iterations 2 -allow_congestion
# Setup repair stalled on the gate copies' enable nets in the balance stage, so this pass repairs slew, load and
# hold only. Hold repair may cost setup slack, as before routing.
# Each hold buffer costs about a second of timing here, so the repair stops at 0.3% more cells (about 600), and
# what it leaves stands in the final stage's timing report.
set start [clock seconds]
repair_design
puts "eco: repair_design took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 0.3} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "eco: hold repair stopped at its buffer limit"
}
puts "eco: hold repair took [expr {[clock seconds] - $start}] s"
# Legalisation moves only new and resized cells: the others are locked around it. Unlocked, it moved cells by up to
# 21 um and left 22,046 nets to route again (run gse-eco-1).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
}
puts "eco: [dict size $changed] nets to route again"
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_iterations 2 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
foreach {net rule} $ndr_nets { $net setNonDefaultRule $rule }
puts "eco: non-default rule put back on [expr {[llength $ndr_nets] / 2}] clock nets for detailed routing"
# The detailed router's incremental mode, on the routed database with the changed nets' wires removed, stopped in its
# first pass with DRT-1231 (run gse-eco-3): the scan enable pin of an unchanged, unmoved flop had no access point
# inside the router's worker box. So the detailed route runs afresh, as in the routing stage, on the global route's
# guides of every net: all signal wires are removed first. The supply nets' special wires stay.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_thread_count 14
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 5 -droute_end_iter 15
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
global_connect

write_db $build/eco.odb
# The timing after the ECO is reported by the final stage, on its own extraction: fill changes no net.
