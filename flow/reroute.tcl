source flow/common.tcl
read_db $build/eco.odb
set_thread_count 10
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REROUTE AT THE LAST MARKERS
# The ECO stage's route stops after 15 passes. In gse-eco-7 it left 26 markers (shorts and spacing on M4 to M6),
# all within 0.5 by 5 um at the east pin edge of the write-combine SRAM u_wcb.u_data_hi.u_ram, where its slew and
# hold buffers crowd the pins; the count was still falling from pass to pass. This stage removes the wires of the
# nets named in the markers and of every cell within a few microns of them, and routes them again on their guides
# with the rest of the design as routed, which gives the router a fresh set of passes on that place alone.
set markers {}
set named {}
set report_file $reports/eco_drc.rpt
if {![file exists $report_file]} { error "reroute: no marker report $report_file from the ECO stage" }
set report [open $report_file]
set text [read $report]
close $report
foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] { dict set named $name 1 }
puts "reroute: [llength $markers] markers, [dict size $named] nets named in them"
set ripped {}
proc rip {net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::ripped [$net getName]]} return
    dict set ::ripped [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name [dict keys $named] {
    # The report escapes the brackets of bus bits, as the database may or may not.
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "reroute: marker net $name is not in the database" }
    rip $net
}
set reach [expr {round(4.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach ||
            [$box yMin] > $y1 + $reach} continue
        foreach pin [$inst getITerms] { rip [$pin getNet] }
        break
    }
}
puts "reroute: [dict size $ripped] nets routed again"

# The trunk and H-tree nets keep their straight guides, as in the routing stages. With no marker left by the ECO
# stage, the database passes through unchanged.
if {[dict size $ripped]} {
    source flow/trunk_guides.tcl
    straighten_trunk_guides
    set start [clock seconds]
    detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1 -drc_report_iter_step 5 -droute_end_iter 30
    puts "reroute: detailed route took [expr {[clock seconds] - $start}] s"
    global_connect
}
write_db $build/reroute.odb
