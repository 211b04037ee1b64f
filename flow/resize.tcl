source flow/load.tcl
source flow/scan.tcl
source flow/report.tcl
load_stage 3_place
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SCAN ENABLE TREE
# Tiles of 8 um hold about 30 scan flops each, and a branch drives a block of 4 x 4 tiles.
buffer_scan_enable 8.0 4 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_reach_um

# Setup is repaired in the next stage, at SS alone.
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_resize
write_verilog $build_dir/3_resize.v
estimate_parasitics -placement
report_stage 3_resize
