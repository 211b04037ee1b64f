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
buffer_sram_gates BUFx12_ASAP7_75t_L

# CLOCK TREES
# Both trees are built from their ports with LVT buffers, wires estimated on M5. Sinks
# are clustered by 16 within 30 um, which brought the gated sub-trees closer to the
# free-running tree than the builder's default clusters (their means 476 to 515 ps at
# SS against 457 to 529).
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# BRANCH REGISTERS
# A register left on a branch net joins the nearest leaf buffer under it (flow/clock.tcl).
rehang_branch_registers
set ::clock_tree_built 1
load_constraints

# SRAM TAPS
# Each SRAM runs 80 ps ahead of its port registers at SS, which leaves at least 30 ps
# at FF, where the clock cells run faster while the SRAM's 50 ps input hold stays. The
# taps go in before the balance, which then sees their load, and can only move the
# port registers later.
set sram_offset_target_ps 80
attach_sram_clocks $sram_clocks $sram_offset_target_ps
detailed_placement -max_displacement $legalize_reach_um

# TREE BALANCE
# The builder balances the gated sub-trees against the free-running tree with its own
# delay model, and left the leaves spread over 180 ps at SS. Every leaf is brought to
# within 15 ps of a common target at most 40 ps ahead of the latest leaf, so that the
# port registers stay inside the specification's 50 ps of their mean. A delay buffer
# goes as high in the tree as every leaf below it is early, so a gated sub-tree that is
# early as a whole takes it once, at its gate.
set clock_window_ps 40
set clock_tolerance_ps 15
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 40
balance_clock_tree clk $clock_window_ps $clock_tolerance_ps $clock_delay_buffer $clock_delay_step_ps 6
detailed_placement -max_displacement $legalize_reach_um
estimate_parasitics -placement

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
