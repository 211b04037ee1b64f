source flow/load.tcl
load_stage 5_3_swap
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# NETS TO ROUTE AGAIN
# eco/leakage.tcl lists the nets of every swapped cell whose new flavour has other pins
# than the old one. The kit's flavours share their pins, so the list is normally empty
# and every route stands as the closed database has it.
set file [open $build_dir/5_3_swap_nets.txt]
set nets {}
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} continue
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "route: FAIL net $name of the swap list is not in the database"
    exit 1
  }
  lappend nets $net
}
close $file
puts "route: [llength $nets] nets to route again"

# INCREMENTAL ROUTE
if {[llength $nets] > 0} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
}

write_stage 5_3_eco
write_verilog $build_dir/5_3_eco.v
