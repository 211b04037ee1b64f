source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
load_stage 3_setup
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of their port registers. They are taken off here and hung on the register
# tree once it is built.
set sram_clocks [detach_sram_clocks]

# CLOCK TREES
# Both trees are built from their ports with LVT buffers, wires estimated on M5.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# SRAM TAPS
# Each SRAM clock pin joins the tree at the first net above its port registers that
# runs the target offset ahead of them at SS.
attach_sram_clocks $sram_clocks $sram_offset_target_ps
estimate_parasitics -placement
detailed_placement -max_displacement $legalize_reach_um

# HOLD REPAIR
# The port budgets follow the tree, so the constraints are read again first. Setup is
# not repaired yet (see the placement repair).
load_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_cts
write_verilog $build_dir/4_cts.v
estimate_parasitics -placement
report_stage 4_cts
