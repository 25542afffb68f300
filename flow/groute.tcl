source flow/common.tcl
read_db $build/balance.odb
load_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use
set test_ports {scan_en scan_mode}
# Pin access took 35 minutes on four threads (run gse-groute-1); this stage runs on eight.
set_thread_count 8

# HOLD REPAIR BEFORE ROUTING
# Repair on global-route parasitics reroutes every new net at once, and repair_design alone ran for over 20 minutes
# there (run gse-groute-2). Hold is therefore repaired here on placement parasitics, with the test ports free so
# that the shift paths are repaired too. Slew, load and hold on the routed wires are left to the ECO stage.
# With setup still failing, the repair timed the whole design again after every buffer and made no progress on
# 17,451 endpoints in 20 minutes (run gse-groute-3), so it may now cost setup slack. The setup report below and the
# sign-off show what it cost.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_connect

# LAYERS
routing_layers

# GLOBAL ROUTE
# The router fails when overflow remains after its passes. The database is then kept with the route, so that the
# congestion report and map can be read, and the stage fails.
set start [clock seconds]
pin_access
if {[catch {global_route -congestion_report_file $reports/groute_congestion.rpt -congestion_iterations 50 -verbose} message]} {
    write_db $build/groute_congested.odb
    error "global route left overflow ($message): see $reports/groute_congestion.rpt"
}
puts "global route took [expr {[clock seconds] - $start}] s"

# CHECKS
check_placement -verbose
estimate_parasitics -global_routing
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
