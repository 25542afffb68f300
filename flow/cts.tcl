source flow/common.tcl
source flow/trunk_guides.tcl
read_db $build/place.odb
load_corners
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# Groups of sink pins by halving at the median along the longer side, until a group weighs at most limit and spans
# at most span um (width plus height). A pin weighs 1 unless the weights give its input capacitance.
proc split_sinks {pins limit span {weights {}}} {
    set points [lmap pin $pins { list $pin {*}[[$pin getInst] getLocation] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weight 0.0
    foreach pin $pins {
        set master [[[$pin getInst] getMaster] getName]
        set weight [expr {$weight + ([dict exists $weights $master] ? [dict get $weights $master] : 1)}]
    }
    if {$weight <= $limit && $width + $height <= $span * $::dbu} { return [list $pins] }
    if {[llength $pins] < 2} { return [list $pins] }
    set index [expr {$width > $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span $weights] \
        [split_sinks [lrange $sorted $half end] $limit $span $weights]]
}
proc centre_of {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]]
}

# MACRO CLOCK PINS
# The SRAM clock pins leave the clock net now and get their own buffer beside the pin below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
        if {[[$pin getNet] getName] ne "core_clk"} { error "[$inst getName] is clocked by [[$pin getNet] getName]" }
        $pin disconnect
        lappend macro_clock_pins $pin
    }
}

# CLOCK GATE SPLITTING
# A gate whose registers spread over the die needs a deep tree of its own. Each gate is therefore split into equal
# copies that serve at most 24 registers each, within 30 um of each other, and stand among them. The copies are of
# the x8 gate. The x2 of synthesis gave 160 ps of slew on 23 registers, and the x4 took 34 ps to clock 16
# registers at SS where the x8 takes 23 ps.
set gate_group_max 24
set gate_group_span 30.0                  ;# um, width plus height of a group
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap pin [$output getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    set groups [split_sinks $loads $gate_group_max $gate_group_span]
    $gate swapMaster $gate_master
    $gate setLocation {*}[lmap value [centre_of [lindex $groups 0]] { expr {round($value * $dbu)} }]
    for {set group 1} {$group < [llength $groups]} {incr group} {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$group"]
        foreach name {CLK ENA SE} { [$copy findITerm $name] connect [[$gate findITerm $name] getNet] }
        set net [odb::dbNet_create $block "[$output getName]_split$group"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach pin [lindex $groups $group] {
            $pin disconnect
            $pin connect $net
        }
        $copy setLocation {*}[lmap value [centre_of [lindex $groups $group]] { expr {round($value * $dbu)} }]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}]"

# LEAF BUFFERS
# Registers without a gate are grouped like the gate copies and get a buffer of their own, and every SRAM clock
# pin gets one beside it, outside the macro. Every sink then hangs one cell below the second buffer level, so gated
# and free registers have the same depth. The x12 buffer on 24 registers takes about as long as the x8 gate, and
# the mean latencies of the gated and the free registers came within 1 ps of each other at SS.
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_macro_buffer BUFx12f_ASAP7_75t_SL
set clock [$block findNet core_clk]
set free [lmap pin [$clock getITerms] {
    if {![$pin isInputSignal] || [string match ICG* [[[$pin getInst] getMaster] getName]]} continue
    set pin
}]
set leaf_count 0
foreach group [split_sinks $free $gate_group_max $gate_group_span] {
    set output [clock_buffer clock_leaf_[incr leaf_count] $clock_leaf_buffer {*}[centre_of $group] $clock]
    foreach pin $group {
        $pin disconnect
        $pin connect $output
    }
}
set macro_count 0
foreach pin $macro_clock_pins {
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? $x / double($dbu) - 3.0 : $x / double($dbu) + 3.0}]
    set output [clock_buffer clock_macro_[incr macro_count] $clock_macro_buffer $x [expr {$y / double($dbu)}] $clock]
    $pin connect $output
}
puts "leaf buffers: $leaf_count for [llength $free] free registers, $macro_count for SRAM clock pins"

# TAP GROUPS
# The cells that clock the registers (gate copies, leaf buffers, SRAM buffers) are split by quadrant and then into
# tap groups of at most 120. Below each tap, an upper level of buffers drives a lower level, and each lower buffer
# drives at most 40 fF of their clock pins within 50 um. That keeps every tap's tree at two buffer levels above the
# gates. The lower groups are limited by load rather than count, because a gate's clock pin takes 5.9 fF and a leaf
# buffer's 2.3 fF. Groups of at most twelve cells spread the lower buffers' delays over 23 ps, and groups of 40 fF
# over 13 ps.
set tap_group_max 120
set lower_group_load 40.0                 ;# fF of clock pins
set lower_group_span 50.0                 ;# um, width plus height
set upper_group_max 6
set pin_loads {}
foreach master [list [$gate_master getName] $clock_leaf_buffer $clock_macro_buffer] {
    set port [expr {[string match ICG* $master] ? "CLK" : "A"}]
    dict set pin_loads $master [get_property [lindex [get_lib_pins */$master/$port] 0] capacitance]
}
set leaf_drivers [lmap pin [$clock getITerms] { if {![$pin isInputSignal]} continue; set pin }]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - 4.0}]
set quadrant_drivers {}
foreach pin $leaf_drivers {
    lassign [[$pin getInst] getLocation] x y
    set side [expr {$x < $centre_x * $dbu ? "west" : "east"}]
    set level [expr {$y < $centre_y * $dbu ? "south" : "north"}]
    dict lappend quadrant_drivers ${side}_$level $pin
}
set tap_groups {}
dict for {quadrant pins} $quadrant_drivers {
    dict set tap_groups $quadrant [split_sinks $pins $tap_group_max 1e6]
}

# TRUNK
# The clock enters at the bottom-left corner and runs on M6 and M7 to the root at the centre of the core. Inverters
# in place of buffers halve the delay of each stage. The trunk's three and the H-tree's three make the count even,
# so the taps see the clock's own polarity.
set entry_x [expr {[$core xMin] / double($dbu) + 1.0}]
set entry_y [expr {[$core yMin] / double($dbu) + 1.0}]
set trunk_segments 2
set clock_trunk_buffer CKINVDCx20_ASAP7_75t_SL
if {($trunk_segments + 1 + 3) % 2} { error "an odd number of inverters from the clock port to the taps" }
set net [$block findNet core_clk]
for {set step 0} {$step <= $trunk_segments} {incr step} {
    set x [expr {$entry_x + ($centre_x - $entry_x) * $step / $trunk_segments}]
    set y [expr {$entry_y + ($centre_y - $entry_y) * $step / $trunk_segments}]
    set net [clock_buffer clock_trunk_$step $clock_trunk_buffer $x $y $net]
}
set root $net

# H-TREE
# The root drives a branch inverter for each half, and each branch one inverter per quadrant, which drives the
# quadrant's taps. A quadrant inverter stands at the mean place of its taps, and a branch between its two.
set clock_tree_buffer CKINVDCx20_ASAP7_75t_SL
set quadrant_places {}
dict for {quadrant groups} $tap_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach group $groups {
        lassign [centre_of $group] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set quadrant_places $quadrant [list [expr {$sum_x / [llength $groups]}] [expr {$sum_y / [llength $groups]}]]
}
set quadrant_nets {}
foreach side {west east} {
    set branch_x [expr {([lindex [dict get $quadrant_places ${side}_south] 0] + \
        [lindex [dict get $quadrant_places ${side}_north] 0]) / 2}]
    set branch [clock_buffer clock_branch_$side $clock_tree_buffer $branch_x $centre_y $root]
    foreach level {south north} {
        dict set quadrant_nets ${side}_$level [clock_buffer clock_quadrant_${side}_$level $clock_tree_buffer \
            {*}[dict get $quadrant_places ${side}_$level] $branch]
    }
}
set trunk_insts [lmap inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] || [string match clock_leaf_* [$inst getName]] ||
        [string match clock_macro_* [$inst getName]]} continue
    set inst
}]
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# The trunk and H-tree nets are routed wide, for a fifth of the resistance. The kit's width table on M6 and M7
# allows 0.032 um and then 0.16 um, and its spacing table asks 0.072 um beside any wire wider than 0.032 um.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach inst $trunk_insts { assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName] }

# TAPS AND THE TWO BUFFER LEVELS
set clock_tap_buffer CKINVDCx20_ASAP7_75t_SL
set clock_level_buffer BUFx16f_ASAP7_75t_SL
set lower_count 0
set upper_count 0
dict for {quadrant groups} $tap_groups {
    set part 0
    foreach group $groups {
        set name clock_tap_${quadrant}_[incr part]
        set tap [clock_buffer $name $clock_tap_buffer {*}[centre_of $group] [dict get $quadrant_nets $quadrant]]
        set lower_inputs {}
        foreach lower_group [split_sinks $group $lower_group_load $lower_group_span $pin_loads] {
            set output [clock_buffer clock_lower_[incr lower_count] $clock_level_buffer {*}[centre_of $lower_group] $tap]
            foreach pin $lower_group {
                $pin disconnect
                $pin connect $output
            }
            lappend lower_inputs [[$block findInst clock_lower_$lower_count] findITerm A]
        }
        set upper_groups [split_sinks $lower_inputs $upper_group_max 1e6]
        foreach upper_group $upper_groups {
            set output [clock_buffer clock_upper_[incr upper_count] $clock_level_buffer {*}[centre_of $upper_group] $tap]
            foreach pin $upper_group {
                $pin disconnect
                $pin connect $output
            }
        }
        puts [format "clock tap %s: %d cells below %d lower and %d upper buffers, at (%.1f, %.1f) um" $name \
            [llength $group] [llength $lower_inputs] [llength $upper_groups] {*}[centre_of $group]]
    }
}
if {[llength [$clock getITerms]] != 1} { error "core_clk still drives [expr {[llength [$clock getITerms]] - 1}] cells" }
detailed_placement
foreach inst [$block getInsts] { if {[string match clock_tap_* [$inst getName]]} { $inst setPlacementStatus FIRM } }

# APB CLOCK
# apb_clk clocks about twenty registers near the APB pins and gets a tree from the tree builder.
set_wire_rc -clock -layer M6
clock_tree_synthesis -clk_nets apb_clk -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# TREE REPORT
# Latency at SS with the grade of the latest and the earliest core_clk register, split at its tap against the
# budget of 190 ps to the tap output, 130 ps below it and 30 ps left of the 350 ps cap. Clock wires are estimated
# as M6 and the trunk nets at their rule's width.
estimate_parasitics -placement
trunk_wide_parasitics
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_full_name [get_property $pin clocks]] ne "core_clk" || [get_property $pin lib_pin_name] ne "CLK"} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
report_to cts_clock.txt {
    puts [format "%-10s %10s %10s %10s  %s" sink "to tap" "below" "left" register]
    foreach {label entry} [list latest [lindex $arrivals end] earliest [lindex $arrivals 0]] {
        lassign $entry pin arrival
        set inst [sta::sta_to_db_inst [$pin instance]]
        while {![string match clock_tap_* [$inst getName]]} {
            set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
            foreach other [[$input getNet] getITerms] { if {[$other isOutputSignal]} { set inst [$other getInst] } }
        }
        set tap [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        puts [format "%-10s %10.1f %10.1f %10.1f  %s below %s" $label $tap [expr {$arrival - $tap}] \
            [expr {350 - $arrival}] [get_full_name $pin] [$inst getName]]
    }
}
write_db $build/cts.odb
