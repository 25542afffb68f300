source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $build/synth.v
link_design gse

# AREA
# Flops count as the scan flops they become, so the core holds the scan netlist at the planned utilization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set flop [[ord::get_db] findMaster $flop_master]
set flop_area [expr {[$flop getWidth] * [$flop getHeight] / double($micron * $micron)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $flop_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core is at least as tall as the register-file columns with their smallest gaps.
set rf_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / double($micron)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {max(sqrt($core_area / $aspect), 3 * $rf_height + 4 * $macro_gap_min)}]
set height [expr {ceil($height / $macro_grid_y) * $macro_grid_y}]
set width [expr {ceil($aspect * $height / $macro_grid_x) * $macro_grid_x}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

set out [open $reports/floorplan.txt w]
puts $out [format "flops %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\nutilization %.3f" \
    $flops $cell_area $macro_area $width $height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $out
write_db $build/floorplan.odb
