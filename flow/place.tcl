source flow/common.tcl
read_db $build/global_place.odb
load_corners
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR AND TIMING-DRIVEN PLACEMENT
# scan_en is free for the electrical repair, which builds its tree, and held low as in functional mode while the
# placer and the setup repair weigh paths. Hold repair sees it free again, with the shift paths.
repair_design
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -incremental -density $place_density
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# TIMING REPAIR AT SS AND FF
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $reports/grid_$net.rpt]} { error "$net has unconnected parts" }
}
estimate_parasitics -placement
report_to place_timing.txt {
    puts "CONSTRAINTS"
    check_setup -verbose
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "\nHOLD AT SS AND FF, SCAN_EN FREE"
    report_worst_slack -min
    report_tns -min
    puts "\nWORST HOLD PATHS AT FF"
    report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -format summary
    set_case_analysis 0 [get_ports scan_en]
    puts "\nSETUP AT SS, SCAN_EN LOW"
    report_worst_slack -max
    report_tns -max
    puts "\nWORST PATHS AT SS"
    report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format summary
    puts "\nWORST PATH AT SS"
    report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew}
}
report_to place_area.txt {
    report_design_area
    report_cell_usage
}
write_db $build/place.odb
write_def $build/place.def
exec $::env(PYTHON_EXE) flow/picture.py $build/place.def $reports/place.png {*}[concat $tech_lef $cell_lefs $macro_lefs]
