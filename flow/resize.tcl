source flow/load.tcl
source flow/report.tcl
load_stage 3_place
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_reach_um

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_resize
write_verilog $build_dir/3_resize.v
estimate_parasitics -placement
report_stage 3_resize
