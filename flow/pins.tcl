# PORT LISTS
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name]} { lappend matched $name }
    }
    if {![llength $matched]} { error "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins are spread evenly along their stretch of edge, in list order, on the routing
# tracks: M4 on the west and east edges, M5 on the north and south edges.
proc spread_pins {names edge from to} {
  global pin_layer_horizontal pin_layer_vertical die_width die_height
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $track] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# WEST EDGE
# clk enters at the middle of the edge, hclk among the AHB pins, the streams between them.
set west_upper [port_names {ahb_hresp ahb_hreadyout ahb_hrdata* ahb_hready ahb_hwdata* hclk ahb_haddr*
  ahb_hsize* ahb_hwrite ahb_htrans* ahb_hsel ahb_hresetn part_data* part_last part_ready part_valid}]
set west_lower [port_names {rst_n force_valid force_ready force_last force_data* test_mode scan_en scan_in* scan_out*}]
set middle [expr {$die_height / 2}]
spread_pins [port_names clk] west $middle $middle
spread_pins [lreverse $west_upper] west [expr {$middle + 2}] [expr {$die_height - 2}]
spread_pins $west_lower west [expr {$middle - 2}] 2

# EAST EDGE
spread_pins [port_names {halo_tx_valid halo_tx_ready halo_tx_last halo_tx_data*}] east [expr {$die_height - 2}] [expr {$middle + 1}]
spread_pins [port_names {halo_rx_valid halo_rx_ready halo_rx_last halo_rx_data*}] east [expr {$middle - 1}] 2

# BROADCAST BUS
# Both ends use the same span and order, so bit n runs straight down over the banks.
set bcast_from [expr {$field_left + $bcast_inset_um}]
set bcast_to [expr {$field_right - $bcast_inset_um}]
spread_pins [port_names bcast_in*] north $bcast_from $bcast_to
spread_pins [port_names bcast_out*] south $bcast_from $bcast_to

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} { error "pins: unplaced ports $unplaced" }
