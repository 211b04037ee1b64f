# CLOCKS
# In shift both clocks run at 100 MHz under their functional names.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds the scan enable and the clock gates' test enable on, so every gate is open
# and every flop shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# SCAN PORTS
# Chains 0 to 6 run on clk and chain 7 on hclk. The tester has 2 ns on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 2000 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 2000 $core_scan_out
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]

# PARTICLE AND FORCE STREAMS
# The functional ports keep their functional budgets, so that capture through them stays timed.
set stream_in [get_ports {part_valid part_data[*] part_last force_ready}]
set stream_out [get_ports {part_ready force_valid force_data[*] force_last}]
set_input_delay {*}$core -min 0 $stream_in
set_input_delay {*}$core -max 400 $stream_in
set_output_delay {*}$core -min 0 $stream_out
set_output_delay {*}$core -max 400 $stream_out

# HALO LINKS
set halo_in [get_ports {halo_tx_ready halo_rx_valid halo_rx_data[*] halo_rx_last}]
set halo_out [get_ports {halo_tx_valid halo_tx_data[*] halo_tx_last halo_rx_ready}]
set_input_delay {*}$core -min 0 $halo_in
set_input_delay {*}$core -max 500 $halo_in
set_output_delay {*}$core -min 0 $halo_out
set_output_delay {*}$core -max 500 $halo_out

# BROADCAST BUS
set_input_delay {*}$core -min 0 [get_ports {bcast_in[*]}]
set_input_delay {*}$core -max 450 [get_ports {bcast_in[*]}]
set_output_delay {*}$core -min 0 [get_ports {bcast_out[*]}]
set_output_delay {*}$core -max 450 [get_ports {bcast_out[*]}]

# AHB-LITE
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -min 0 $ahb_in
set_input_delay {*}$fabric -max 1000 $ahb_in
set_output_delay {*}$fabric -min 0 $ahb_out
set_output_delay {*}$fabric -max 1000 $ahb_out

# CLOCK DOMAIN CROSSINGS
# clk and hclk stay asynchronous in shift. The chains never cross between them, and the
# capture paths that do are bounded as in functional mode, without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESET
# In shift test_mode bypasses the reset synchronizers and the tester drives rst_n like a
# scan input, so it takes the scan ports' budget.
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 2000 [get_ports rst_n]
