source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
load_stage 3_setup
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM CLOCK INPUTS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of their port registers. Their clock inputs are taken off here and joined to
# the register tree once it is built.
set sram_clocks [detach_sram_clocks]

# CLOCK TREES
# Both trees are built from their ports with LVT buffers, wires estimated on M5.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# SRAM TAPS
# Each SRAM runs 80 ps ahead of its port registers at SS, which leaves at least 30 ps
# at FF, where the clock cells run faster while the SRAM's 50 ps input hold stays.
set sram_offset_target_ps 80
attach_sram_clocks $sram_clocks $sram_offset_target_ps
detailed_placement -max_displacement $legalize_reach_um

# SETUP REPAIR
# The stage loads SS alone (CORNERS=SS), as the placement's setup repair does. The
# port budgets follow the tree, so the constraints were read again after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 5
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
