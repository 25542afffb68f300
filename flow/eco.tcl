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
# The incremental route below reroutes most nets, and the new routes' slew went unrepaired: 835 pins over the
# 100 ps limit in gse-final-7, where this repair had cleared them on the detailed route. Slew and load are therefore
# repaired here to 20% inside their limits.
# Each hold buffer costs about a second of timing here. At a cap of 0.3% more cells the repair stopped at 594
# buffers with 917 endpoints found, and gse-final-7 kept hold misses to -9.5 ps; the cap is now 0.5% (about 950),
# and what the repair leaves stands in the final stage's timing report.
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
puts "eco: repair_design took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 0.5} message]} {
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

# MACRO PIN EDGES
# No new or resized cell may stand in front of a macro's pins. In gse-eco-7 the slew and hold buffers crowded the
# pin edge of u_wcb.u_data_hi.u_ram, and the router left 26 markers and 5 shorts there. A hard placement blockage
# over the strip before each macro's pins holds them off while the cells are legalised; locked cells stay put.
set pin_edge_blockages {}
set keepout 5.0                           ;# um, past the router's pin access on M2 to M4
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set pin_x [expr {$pin_x + [[$pin getBBox] xMin]}]
        incr pins
    }
    set reach [expr {round($keepout * [$block getDbUnitsPerMicron])}]
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0} {
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $reach}]
    }
    lappend pin_edge_blockages [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $pin_edge_blockages { odb::dbBlockage_destroy $blockage }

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
# The incremental global route gives the trunk and H-tree nets new guides round the crowded middle; they get the
# straight ones again, as in the detailed routing stage.
source flow/trunk_guides.tcl
straighten_trunk_guides
# DETAILED ROUTE, INCREMENTAL
# The detailed router keeps the wires of the nets that were not changed and routes the others on their guides.
# Its incremental mode stopped in its first pass with DRT-1231 (run gse-eco-3): the scan enable pin of an unchanged,
# unmoved flop, two cells from a new buffer, had no access point inside the router's worker box. So the nets of
# every cell within a few microns of a new, resized or moved cell are routed again too, and a pin that still has no
# access point has its net's wires removed before the route is tried again. After the last try the route runs
# afresh on every net's guides, as gse-eco-4 did (all signal wires removed; the supply nets' special wires stay).
set neighbour_reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set moved_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    lappend moved_boxes [list [expr {[$box xMin] - $neighbour_reach}] [expr {[$box yMin] - $neighbour_reach}] \
        [expr {[$box xMax] + $neighbour_reach}] [expr {[$box yMax] + $neighbour_reach}]]
}
# A grid of 10 um bins finds the neighbours without comparing every pair.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach box $moved_boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { dict lappend bins $bx,$by $box }
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    set key [expr {[$ibox xMin] / $bin}],[expr {[$ibox yMin] / $bin}]
    if {![dict exists $bins $key]} continue
    set near 0
    foreach box [dict get $bins $key] {
        lassign $box x0 y0 x1 y1
        if {[$ibox xMax] >= $x0 && [$ibox xMin] <= $x1 && [$ibox yMax] >= $y0 && [$ibox yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
        dict set changed [$net getName] $net
        incr neighbours
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: [expr {$neighbours}] nets of neighbouring cells routed again as well"
# The nets in a marker that the detailed route left are routed again too: gse-droute-7 ended its 15 passes with one
# M2 spacing marker between a net and the index buffer SRAM's pin edge, away from any changed cell.
set marked 0
if {[file exists $reports/droute_drc.rpt]} {
    set report [open $reports/droute_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
        # The report escapes the brackets of bus bits, as the database may or may not.
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "eco: marker net $name is not in the database" }
        if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
        incr marked
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    close $report
}
puts "eco: $marked nets in the detailed route's markers routed again as well"
set_thread_count 10
set start [clock seconds]
set tries 0
set routed 0
while {!$routed && $tries < 4} {
    incr tries
    if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
            -droute_end_iter 15} message]} {
        if {![regexp {DRT-1231\]? Pin (\S+) does not have access point} $message -> pin_name]} { error $message }
        set pin_name [string map {\\ ""} $pin_name]
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: DRT-1231 on $pin_name, which has no net" }
        set net [$iterm getNet]
        puts "eco: try $tries stopped with DRT-1231 at $pin_name; net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    } else {
        set routed 1
    }
}
if {!$routed} {
    puts "eco: the incremental route did not start after $tries tries; routing every net afresh"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 5 -droute_end_iter 15
}
puts "eco: detailed route took [expr {[clock seconds] - $start}] s in [expr {$tries + !$routed}] tries"
global_connect

write_db $build/eco.odb
# The timing after the ECO is reported by the final stage, on its own extraction: fill changes no net.
