source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
load_stage 4_hold
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 belong to the supply mesh. The first pass takes
# under a minute here and each extra iteration about three, so the stage stops after
# 20 and writes what it has. The overflow is judged from the report before any
# detailed routing.
# The adjustments are calibrated against the detailed route of run third-full-pass:
# with 0.25 on M2 down to 0.1 on M7 the global route showed no overflow over a region
# that the router could not finish, and with these values its 412 overflows fell in
# the 20 um squares that held 53% of the router's 12,556 violations.
set route_congestion_iterations 20
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# HOLD REPAIR ON THE ROUTE
# The hold stage repairs on a trial route taken before its own buffers, and the route
# of the buffered block moves clock nets. In run route-balance one leaf net of bank
# 1's port took 82 ps of wire and buffer at FF, and its scan links missed hold here
# by up to 26.9 ps (-880.9 ps in all). Hold is repaired again on this route, with
# the hold stage's margins (flow/hold.tcl) and the hold of rst_n timed as in that stage, and the new
# buffers' nets are routed incrementally.
# Setup and electrical repair on routed parasitics are left out: at 120,000 cells each
# repair_design round took over half an hour.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
unset_path_exceptions -hold -from [get_ports rst_n]
set hold_margin_ps 16
set scan_crossing_margin_ps 10
set scan_margin_pins [hold_scan_crossings $scan_crossing_margin_ps]
set hold_buffer_percent 5
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
if {[llength $scan_margin_pins] > 0} { unset_path_exceptions -hold -to $scan_margin_pins }
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_wns

global_connect
write_stage 5_1_grt
write_guides $build_dir/5_1_grt.guide
write_verilog $build_dir/5_1_grt.v
estimate_parasitics -global_routing
report_stage 5_1_grt
