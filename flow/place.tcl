source flow/load.tcl
source flow/scan.tcl
source flow/report.tcl
load_stage 2_floorplan
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement starts from the bare logic, and
# every port gets its own buffer.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven placement reweights nets at one overflow and keeps none of its trial
# repairs, which keeps the stage within the time that CI allows.
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow $timing_reweight_overflow
} else {
  global_placement -density $place_density
}

# SCAN CHAINS
# The scan ports get the buffer that buffer_ports puts on the other ports.
stitch_scan_chains BUFx2_ASAP7_75t_L

# LEGALIZATION
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_place
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_stage 3_place
