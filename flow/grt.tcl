source flow/load.tcl
source flow/report.tcl
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 belong to the supply mesh.
set route_adjustment 0.25
set route_congestion_iterations 50
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair on routed parasitics is left out of this pass: at 120,000 cells each
# repair_design round took over half an hour.
global_connect
write_stage 5_1_grt
write_guides $build_dir/5_1_grt.guide
write_verilog $build_dir/5_1_grt.v
estimate_parasitics -global_routing
report_stage 5_1_grt
