source flow/load.tcl
source flow/report.tcl
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# HOLD REPAIR
# SS and FF are loaded together, so that hold buffers at FF keep setup at SS.
set hold_margin_ps 10
set hold_buffer_percent 20
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_hold
write_verilog $build_dir/4_hold.v
estimate_parasitics -placement
report_stage 4_hold
