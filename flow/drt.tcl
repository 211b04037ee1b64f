source flow/load.tcl
source flow/report.tcl
load_stage 5_1_grt
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# A short pass may stop the router early (ROUTE_END_ITERATION), and leaves its
# violations in the report.
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so there is nothing to repair and
# the check only records that.
check_antennas -report_file $report_dir/5_2_antennas.rpt

write_stage 5_2_route
