source flow/load.tcl
source flow/report.tcl
load_stage 3_resize
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SETUP REPAIR
# The stage loads SS alone (CORNERS=SS). With both corners loaded, repair_timing spent
# over 20 minutes on its first endpoints. The worst path is always repaired, and of
# the other violating endpoints the worst 5%.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 5
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_setup
write_verilog $build_dir/3_setup.v
estimate_parasitics -placement
report_stage 3_setup
