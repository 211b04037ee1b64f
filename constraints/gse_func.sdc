# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test mode and the scan enable off. The flow sets
# ::gse_scan_free to leave scan_en free, so that shift paths get hold repair as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::gse_scan_free] || !$::gse_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# PARTICLE AND FORCE STREAMS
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

# SCAN PORTS
# Chains 0 to 6 run on clk and chain 7 on hclk.
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[7]}]
if {[info exists ::gse_scan_free] && $::gse_scan_free} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 400 [get_ports scan_en]
  # With scan_en free, its paths are timed as in shift, over ten core periods, so that
  # the flow buffers them for slew and hold only.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  # Its copy on clk would otherwise reach the hclk chain under the crossing bound.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks hclk]
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a gse_sync or is data
# held stable while a request is open, so the delay is bounded to one core period and
# hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ASYNCHRONOUS RESET
# rst_n is asynchronous and enters through gse_reset_sync, so its delay is bounded and
# hold is not checked. The zero input delay only gives the path a start clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
