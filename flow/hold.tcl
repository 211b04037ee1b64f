source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# RESET HOLD
# The functional constraints leave the hold of rst_n unchecked, because it is
# asynchronous there. In shift the tester drives it as a timed input with a minimum of
# 0 from the mean clock arrival, which the functional constraints also set, so the
# exception is lifted here and repair sees the shift budget.
unset_path_exceptions -hold -from [get_ports rst_n]

# GLOBAL ROUTE PARASITICS
# On the placement estimate the bank ports' gated clocks arrived about 34 ps earlier at
# FF than once routed, and their scan inputs missed hold after routing (run
# third-full-pass). Hold is therefore judged on the parasitics of a trial global route,
# read back from SPEF, so that repair estimates from placement only the nets it changes.
# Repair on the route itself reroutes after every buffer and had not finished after 25
# minutes. The layer adjustments are those of the global-route stage.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20 -allow_congestion
set route_spef $build_dir/4_hold_route.spef
estimate_parasitics -global_routing -spef_file $route_spef
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner [file rootname $route_spef]_$corner.spef }

# ELECTRICAL REPAIR ON THE ROUTE
# Wires that the placement estimate took as short can be long once routed around the
# macros. In run tall-band-route one net of the reset's spread reached 0.91 ns of slew
# at SS behind 304 ps of wire, which alone cost that path about 300 ps and left 970 slew
# violations, so slew and capacitance are repaired again on the trial route.
# test_mode is held at 0 by case analysis, so buffer_ports and repair skip its net, and
# in run pin-access-route its port drove five loads 120 um apart with 0.40 ns of slew
# at SS. The case is lifted for this repair. Sign-off's slew read up to 16% above the
# trial route's after extraction, so repair aims 20% under the limit. Capacitance gets
# the same margin: in run lone-sink-route one net that met its limit here, from an
# AOI21x1 to four loads beside it and two 67 um west, read 24.06 fF at FF at sign-off
# against the cell's 23.04 fF.
set slew_margin_percent 20
set cap_margin_percent 20
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
set_case_analysis 0 [get_ports test_mode]

# PORT HOLD MARGIN
# The clk inputs are timed from the register nearest the mean clock arrival, and the
# port registers lie later than it. In run tall-band-route their hold fell by 38 ps
# from this stage to the final extraction, and sign-off, with a reference register of
# its own choice, read up to 57 ps less than this stage. Repair therefore sees their
# minimum input delay 50 ps early, which only adds delay on the input side.
set port_hold_margin_ps 50
set core_inputs [get_ports {part_valid part_data[*] part_last force_ready halo_tx_ready halo_rx_valid
  halo_rx_data[*] halo_rx_last bcast_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_margin_ps $core_inputs

# HOLD MARGINS
# The chip's flat timing reads hold inside the block 4 to 6 ps worse than the block
# alone, so the block keeps 6 ps beyond the 8 ps uncertainty at sign-off. From the
# global route to the final extraction of run release-1.1, hold at FF fell by up to
# 14.6 ps on links within one clock gate's branch and 18.7 ps on scan links between
# two gates' branches, because the estimate put both clocks about 27 ps late and the
# two branches did not err alike. Repair before routing therefore aims 16 ps above
# the uncertainty, and scan links between branches 10 ps more. The global-route stage
# repeats both, the route ECO aims 7 ps up and the leakage ECO keeps 6.
set hold_margin_ps 16
set scan_crossing_margin_ps 10

# SCAN LINK HOLD MARGIN
# Links between two clock branches drift with their skew once routed. In run
# pin-access-route the 17 hold misses at FF after routing were all scan links into
# bank 7's port from other units. In run release-1.1 such links lost up to 18.7 ps
# from the global route to the final extraction at FF (13.2 ps at the 99th
# percentile) whatever their skew here, against 14.6 ps (6.1 ps) within one branch.
# Every scan link between two clock gates' branches therefore gets its extra margin,
# as a minimum delay during repair.
report_worst_slack -min
set scan_margin_pins [hold_scan_crossings $scan_crossing_margin_ps]

# HOLD REPAIR
# SS and FF are loaded together, so that hold buffers at FF keep setup at SS. With the
# 16 ps margin a trial on run release-1.1's tree ended with 11,939 buffers and input
# port paths still 33 ps short (RSZ-0064), so the cap goes from 20% to 40%, to keep it
# from being what stops the repair.
set hold_buffer_percent 40
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
if {[llength $scan_margin_pins] > 0} { unset_path_exceptions -hold -to $scan_margin_pins }
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_hold
write_verilog $build_dir/4_hold.v
report_stage 4_hold
