source flow/common.tcl
read_db $build/global_place.odb
load_corners
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, which also drives the 10 fF outside load within the slew limit.
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR AT SS AND FF
# Setup is repaired with the test ports held low as in functional mode, hold with them free so that the shift paths
# are repaired too. Buffer removal is skipped, because its slew estimate stalled setup repair for over 20 minutes on
# this netlist.
set test_ports {scan_en scan_mode}
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $hold_margin

# Timing repair leaves a few slews over the limit.
repair_design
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
report_to place_area.txt {
    report_design_area
    report_cell_usage
}
write_db $build/place.odb
write_def $build/place.def
exec $::env(PYTHON_EXE) flow/picture.py $build/place.def $reports/place.png {*}[concat $tech_lef $cell_lefs $macro_lefs]
