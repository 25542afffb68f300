source flow/common.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DATA) w]
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# DIE AND MACROS
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# REGISTERS BY UNIT
# Only registers keep their unit's name in the flat netlist, so they mark where each unit lies.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_[a-z_]+)\.} $name -> unit]} continue
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    puts $out "register $unit [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# CLOCK TRUNK, H-TREE, QUADRANTS AND TAPS
set entry [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [$entry getBBox]
puts $out "clock_entry [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(trunk|branch|quadrant|tap)_} $name]} continue
    set box [$inst getBBox]
    set driver [[[$inst findITerm A] getNet] getName]
    puts $out "clock_buffer $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $driver"
}
close $out
