# SRAM CLOCK PINS
proc sram_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  if {[llength $found] != 10} { error "found [llength $found] SRAMs, expected 10" }
  return $found
}

proc detach_sram_clocks {} {
  set detached {}
  foreach inst [sram_insts] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName]/clk is not connected" }
    lappend detached [list [$inst getName] [$net getName]]
    $pin disconnect
  }
  puts "clock: [llength $detached] SRAM clock pins taken off before the tree"
  return $detached
}

# Clock arrival at a pin in ps, the latest (max) or earliest (min) over the loaded corners
proc clock_arrival_ps {pin_name side} {
  set pin [get_pins $pin_name]
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex [expr {$side eq "min" ? "min" : "max"}]]
    if {$path eq "NULL"} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$worst eq "" || ($side eq "max" && $arrival > $worst) || ($side eq "min" && $arrival < $worst)} {
      set worst $arrival
    }
  }
  if {$worst eq ""} { error "no clock arrival at $pin_name" }
  return $worst
}

# The port registers of an SRAM are the flops that launch its inputs, found by
# walking back from its input pins through the logic between.
proc sram_port_registers {sram_name} {
  set block [ord::get_db_block]
  set registers {}
  set visited {}
  set frontier {}
  foreach pin [[$block findInst $sram_name] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "clk"} { lappend frontier $pin }
  }
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach pin $frontier {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $visited $inst]} continue
      dict set visited $inst 1
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next $input }
      }
    }
    set frontier $next
  }
  if {[llength $registers] == 0} { error "no port registers found for $sram_name" }
  return [lsort $registers]
}

proc mean_register_arrival_ps {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival_ps $register/CLK max]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Walks up from one port register through the clock buffers and returns the nets of
# its clock path, leaf first.
proc clock_path_nets {register} {
  set block [ord::get_db_block]
  set nets {}
  set net [[[$block findInst $register] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  return $nets
}

# Each SRAM clock pin is joined to the net closest to its port registers whose
# arrival at SS runs at least the target ahead of their mean arrival. Where no
# buffer level is early enough, the root of the branch (a gate or the port) is used.
# Every choice is made before any pin is connected, so that all are read from one
# timing of the built tree.
proc attach_sram_clocks {detached target_ps} {
  set block [ord::get_db_block]
  report_wns
  set choices {}
  foreach entry $detached {
    lassign $entry sram_name original
    set registers [sram_port_registers $sram_name]
    set goal [expr {[mean_register_arrival_ps $registers] - $target_ps}]
    set chosen ""
    foreach net [clock_path_nets [lindex $registers 0]] {
      set chosen $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {[clock_arrival_ps $driver_pin max] <= $goal} break
    }
    lappend choices [list $sram_name $original $chosen]
  }
  foreach choice $choices {
    lassign $choice sram_name original chosen
    [[$block findInst $sram_name] findITerm clk] connect $chosen
    puts "clock: $sram_name/clk joins [$chosen getName] (was $original)"
  }
}
