# Straight guides for the trunk and H-tree nets (the nets with a non-default rule), sourced after global routing.
# The global router routes them with their rule taken off, and its congestion passes sent the trunk's third net and
# the H-tree's crossbar round the crowded middle of M6 by the die's bottom edge, at 2.6 and 2.8 times their pins'
# distance (clock trace of gse-final-5). Their guides are therefore replaced here by the plan's own shape: from the
# driver, a run on M6 (horizontal) to each sink's x, then a run on M7 (vertical) to the sink, each run a few
# gcells wide, and a stack from M1 to the run's layer at every pin. The detailed router then draws the rule's wide
# wire inside them, and settles with the signal nets whose guides cross them.

# Half-width of a run in gcells either side of its centre line.
set trunk_guide_halfwidth 1

proc trunk_guides_snap {values coordinate} {
    # The gcell boundaries at or below and above a coordinate.
    set low [lindex $values 0]
    set high [lindex $values end]
    foreach value $values {
        if {$value <= $coordinate} { set low $value }
        if {$value > $coordinate} { set high $value; break }
    }
    return [list $low $high]
}

proc trunk_guides_box {net layer via_layer x0 y0 x1 y1 {term 0}} {
    set die [[ord::get_db_block] getDieArea]
    foreach name {x0 x1} { set $name [expr {max([$die xMin], min([$die xMax], [set $name]))}] }
    foreach name {y0 y1} { set $name [expr {max([$die yMin], min([$die yMax], [set $name]))}] }
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
    return $guide
}

proc straighten_trunk_guides {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set w $::trunk_guide_halfwidth
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set count 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} { set driver $point } else { lappend sinks $point }
        }
        if {$driver eq "" || ![llength $sinks]} {
            error "trunk guides: [$net getName] has no driver or no sink"
        }
        $net clearGuides
        # gcell cells of each pin
        set cells {}
        foreach point [concat [list $driver] $sinks] {
            lassign [trunk_guides_snap $xs [lindex $point 0]] x0 x1
            lassign [trunk_guides_snap $ys [lindex $point 1]] y0 y1
            lappend cells [list $x0 $y0 $x1 $y1]
        }
        # Pin stacks from M1 up to M7, a gcell wider than the pin's own on each side, since the pin's access point
        # need not lie in the gcell of its centre.
        foreach cell $cells {
            lassign $cell x0 y0 x1 y1
            set x0 [expr {$x0 - $pitch_x}]
            set x1 [expr {$x1 + $pitch_x}]
            set y0 [expr {$y0 - $pitch_y}]
            set y1 [expr {$y1 + $pitch_y}]
            for {set level 1} {$level <= 6} {incr level} {
                set layer [$tech findLayer M$level]
                set above [$tech findLayer M[expr {$level + 1}]]
                trunk_guides_box $net $layer $above $x0 $y0 $x1 $y1 [expr {$level == 1}]
            }
        }
        # Runs: M6 at the driver's row to each sink's column, then M7 along the sink's column.
        lassign [lindex $cells 0] dx0 dy0 dx1 dy1
        foreach cell [lrange $cells 1 end] {
            lassign $cell sx0 sy0 sx1 sy1
            set hx0 [expr {min($dx0, $sx0)}]
            set hx1 [expr {max($dx1, $sx1)}]
            # M6 run, widened by the half-width in y
            trunk_guides_box $net $m6 $m6 $hx0 [expr {$dy0 - $w * $pitch_y}] $hx1 [expr {$dy1 + $w * $pitch_y}]
            # corner: M6 up to M7 at the sink's column, on the driver's row
            trunk_guides_box $net $m6 $m7 [expr {$sx0 - $w * $pitch_x}] [expr {$dy0 - $w * $pitch_y}] \
                [expr {$sx1 + $w * $pitch_x}] [expr {$dy1 + $w * $pitch_y}]
            # M7 run, widened by the half-width in x
            set vy0 [expr {min($dy0, $sy0)}]
            set vy1 [expr {max($dy1, $sy1)}]
            trunk_guides_box $net $m7 $m7 [expr {$sx0 - $w * $pitch_x}] $vy0 [expr {$sx1 + $w * $pitch_x}] $vy1
            # the driver's own column on M7, for the cases where its row run is empty (a sink straight above)
            trunk_guides_box $net $m7 $m7 [expr {$dx0 - $w * $pitch_x}] [expr {$dy0 - $w * $pitch_y}] \
                [expr {$dx1 + $w * $pitch_x}] [expr {$dy1 + $w * $pitch_y}]
        }
        incr count
    }
    puts "trunk guides: $count nets given straight guides"
    return $count
}

# ESTIMATED PARASITICS AT THE RULE'S WIDTH
# Neither the placement nor the global-route estimate reads a net's non-default rule, so both take the trunk at
# the layers' default width. Each net with a rule therefore gets a pi model and an Elmore delay per load in place
# of the estimate, along the shape of its guides (M6 along the driver's row, then M7 to each load). Resistance per
# um is the kit's divided by the width ratio. Capacitance per um is taken as 1.5 times the default width's, an
# assumption until the routed trunk is extracted. The models are lost at the next estimate_parasitics.
set trunk_wide_capacitance 1.5
proc trunk_wide_parasitics {} {
    set file [open $::platform/setRC.tcl]
    set text [read $file]
    close $file
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        set per_um {}
        foreach layer {M6 M7} {
            if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
                error "setRC.tcl gives no resistance and capacitance for $layer"
            }
            set tech_layer [$tech findLayer $layer]
            set ratio [expr {[[$rule getLayerRule $tech_layer] getWidth] / double([$tech_layer getWidth])}]
            dict set per_um $layer [list [expr {$r / $ratio}] [expr {$c * $::trunk_wide_capacitance}]]
        }
        lassign [dict get $per_um M6] r6 c6
        lassign [dict get $per_um M7] r7 c7
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
            if {[$iterm isOutputSignal]} { set driver $point } else { lappend loads $point }
        }
        if {$driver eq "" || ![llength $loads]} continue
        lassign $driver dx dy
        set xs [concat $dx [lmap load $loads { lindex $load 0 }]]
        set row [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set total [expr {$row * $c6}]
        foreach load $loads { set total [expr {$total + abs([lindex $load 1] - $dy) * $c7}] }
        set total [expr {max($total, 0.001)}]
        set resistance 0.0
        set elmores {}
        foreach load $loads {
            lassign $load lx ly iterm
            set r [expr {abs($lx - $dx) * $r6 + abs($ly - $dy) * $r7}]
            set c [expr {abs($lx - $dx) * $c6 + abs($ly - $dy) * $c7}]
            set master [[[$iterm getInst] getMaster] getName]
            set pin_cap [get_property [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0] capacitance]
            set resistance [expr {max($resistance, $r)}]
            lappend elmores [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {max($r * ($c / 2 + $pin_cap), 0.001)}]]
        }
        set driver_name "[[[lindex $driver 2] getInst] getName]/[[[lindex $driver 2] getMTerm] getName]"
        # The models go to the command's scene only, so each scene (SS, FF) is made the command's in turn.
        set command_scene [sta::cmd_scene]
        foreach scene [get_scenes] {
            sta::set_cmd_scene [sta::find_scene $scene]
            sta::set_pi_model $driver_name [expr {$total / 6}] [expr {max(12 * $resistance / 25, 0.001)}] \
                [expr {5 * $total / 6}]
            foreach entry $elmores { sta::set_elmore $driver_name {*}$entry }
        }
        sta::set_cmd_scene $command_scene
        incr count
    }
    puts "trunk parasitics at the rule's width on $count nets"
}
