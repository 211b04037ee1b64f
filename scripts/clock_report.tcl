# usage: CORNERS=SS|FF CHECK_ODB=... openroad -exit scripts/clock_report.tcl
source flow/load.tcl
source flow/clock.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
load_constraints
if {[info exists ::env(CHECK_SPEF)]} { read_spef $::env(CHECK_SPEF) } else { estimate_parasitics -placement }
report_wns
set corner $::env(CORNERS)
# The SRAMs need 30 ps ahead of their port registers at FF, for their 50 ps input hold.
set offset_min_ps [expr {$corner eq "FF" ? 30 : 0}]
set failures 0

# INSERTION DELAY AND SKEW
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock"] {
    lappend arrivals [clock_arrival_ps [get_full_name $pin] max]
  }
  if {[llength $arrivals] == 0} { error "no registers on $clock" }
  set arrivals [lsort -real $arrivals]
  puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $corner $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# SRAM CLOCK OFFSET
# Each SRAM clock must arrive ahead of the mean arrival at its port registers.
foreach inst [sram_insts] {
  set name [$inst getName]
  set registers [sram_port_registers $name]
  set offset [expr {[mean_register_arrival_ps $registers] - [clock_arrival_ps $name/clk max]}]
  set verdict ok
  if {$offset < $offset_min_ps} { set verdict "FAIL (under $offset_min_ps ps)"; incr failures }
  puts [format "clock %s sram %s: offset %.1f ps ahead of %d port registers, %s" $corner $name $offset [llength $registers] $verdict]
}
if {$failures} { error "clock: $failures SRAM clock offsets under $offset_min_ps ps at $corner" }
puts "clock $corner: PASS"
