source flow/common.tcl
read_db $build/groute.odb
set_thread_count 10
# The layers are those of global routing (signals M2 to M7, clocks M6 and M7); the router reaches the cells' M1 pins
# from M2.
routing_layers

# TRUNK GUIDES
source flow/trunk_guides.tcl
straighten_trunk_guides

# DETAILED ROUTE
# The search-and-repair passes stop after 15. Violations that remain then are left in the report for the ECO stage
# and the sign-off, rather than running the router's 64 passes on a first pass.
set start [clock seconds]
detailed_route -output_drc $reports/droute_drc.rpt -verbose 1 \
    -drc_report_iter_step 5 -droute_end_iter 15
puts "detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $reports/droute_antennas.rpt

write_db $build/droute.odb
