source flow/load.tcl
load_stage 5_3_swap
set block [ord::get_db_block]

# NETS OF CHANGED PINS
# eco/leakage.tcl lists the nets of every swapped cell whose new flavour has other pins
# than the old one. The kit's flavours share their pins, so the list is normally empty.
set file [open $build_dir/5_3_swap_nets.txt]
set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts "route: FAIL net $name of the swap list is not in the database"
    exit 1
  }
}

# ROUTES
# A swap between flavours keeps footprint and pins, so a routed database needs no new
# route, only a new GDS, and the stage passes it on as it is. A net routed again would
# break the frozen layers of signoff/gse_leak.toml, and the detailed router would work
# through the whole block (2.4 hours in run pin-access-route), so on a routed database
# a swap that changed pins stops the ECO. A database without routes is routed by the
# flow's own stages later.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}
puts "route: $routed_nets of $signal_nets signal nets routed, [llength $names] with changed pins"
if {$routed_nets > 0 && [llength $names] > 0} {
  puts "route: FAIL [llength $names] nets of the routed database have cells with changed pins, such as [lrange $names 0 4]"
  exit 1
}

write_stage 5_3_eco
write_verilog $build_dir/5_3_eco.v
