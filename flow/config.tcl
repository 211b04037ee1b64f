# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/gse"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set bank_master fakeram_256x128
set table_master fakeram7_128x64
set macro_lefs [list $lef_dir/$bank_master.lef $lef_dir/$table_master.lef]
set macro_libs [list $lib_dir/$bank_master.lib $lib_dir/$table_master.lib]

# Liberty files of one flavour (LVT, RVT, SLVT) at one corner (SS, TT, FF)
proc cell_libs {vt corner} {
  global lib_dir
  set files {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
  return $files
}

# SYNTHESIS
# Flops and clock buffers are LVT and logic is LVT or RVT. SLVT comes only from repair.
set synth_vts {LVT RVT}
set flop_vt LVT
set clock_period_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# The platform's list keeps the fractional sizes out for routability. DFFHQx4 is added
# because it has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH later.
# AO221x1, AO221x2 and AO32x1 put five or six short M1 pins on neighbouring tracks, so
# the router cannot reach them without M2 end-of-line conflicts. In run tall-band-route
# they held 2,580 of the 2,883 M2 end-of-line keep-outs left after three iterations
# (0.25 to 0.71 M2 violations a cell, against 0.05 or less for every other cell), so
# they are kept out.
set pin_access_dont_use {AO221x1_ASAP7* AO221x2_ASAP7* AO32x1_ASAP7*}
set dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*} $pin_access_dont_use]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
# Outline frozen with the RTL (doc/physical.rst derives it)
set core_width_um 204.336
set core_height_um 265.680
set site asap7sc7p5t
set core_margin_um 2.16
set row_height 0.27
set bank_channel_um 14.0
set band_um 14.0
set east_strip_um 15.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bcast_inset_um 5.0

# SPARE CELLS
# Clusters of one mix for metal-only fixes, placed and fixed at the floorplan, in each
# standard-cell region in proportion to its cells (doc/physical.rst). The kit has no
# two-input multiplexer, so AO22 with an inverter stands in for one.
set spare_mix {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1}
set spare_flavour R
set spare_tie TIELOx1
set spare_tie_inputs 12
set spare_clusters {west 54 middle 20 channel_0 3 channel_1 3 channel_2 3 channel_3 3 east 6 north 1 south 1}

# SCAN
set scan_chains_clk 7
set scan_chains_hclk 1
set sync_first_stage {*.meta_q*}

# PLACEMENT
# Repair may size flops and use SLVT, but never the cells that synthesis keeps out.
set repair_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*} $pin_access_dont_use]
set place_density 0.62
# Four port buffers found no free site within the legalizer's default reach after the
# units were restructured (DPL-0036), so legalization may move a cell further.
set legalize_reach_um {200 40}
# Timing-driven global placement costs 20 to 45 minutes of trial repair. CI judges the
# floorplan, constraints and taps of the placement, so it may turn it off.
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set timing_reweight_overflow 30
set setup_margin_ps 0

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
# Global-route capacity kept free per layer, calibrated against the detailed route of
# run third-full-pass (flow/grt.tcl)
set route_layer_adjustments {M2 0.5 M3 0.45 M4 0.3 M5 0.3 M6 0.2 M7 0.2}

# PARASITICS
# Estimated wires until extraction, in kohm and fF per um, from the routed database of
# run third-full-pass. A layer's capacitance is what extraction found per um of routed
# wire on it. Its resistance is the extraction rules' for the wire, plus the vias that
# the detailed router added beyond the global route's, spread over the layers they join.
# Vias keep the platform's values.
set layer_rc {
  M2 0.0355 0.181
  M3 0.0363 0.159
  M4 0.0236 0.195
  M5 0.0192 0.171
  M6 0.0119 0.198
  M7 0.0125 0.212
}
# Placement has no vias, while the router put 1.3 of them in every um of signal wire,
# most on M2 and M3. The signal estimate takes, for each direction, the series
# resistance per um of routed signal wire with all its vias, and the mean capacitance.
set signal_wire_rc {
  horizontal {0.0546 0.190}
  vertical {0.0388 0.169}
}
# Clock trunks run on M4 and M5.
set clock_wire_layer M5
