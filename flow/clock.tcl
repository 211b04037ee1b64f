# SRAM CLOCK PINS
proc sram_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  if {[llength $found] != 10} { error "found [llength $found] SRAMs, expected 10" }
  return $found
}

# A bank SRAM is clocked by a gate of its own, whose clock input is taken off. A table
# SRAM runs on the free clock and its own pin is taken off.
proc sram_clock_pin {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/clk is not connected" }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return [$inst findITerm clk]
}

proc detach_sram_clocks {} {
  set detached {}
  foreach inst [sram_insts] {
    set pin [sram_clock_pin $inst]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] clock input is not connected" }
    lappend detached [list [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
  puts "clock: [llength $detached] SRAM clock inputs taken off before the tree"
  return $detached
}

# Clock arrival of the rising edge at a pin in ps, the latest (max) or earliest (min)
proc clock_arrival_ps {pin_name side} {
  set pin [get_pins $pin_name]
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise [expr {$side eq "min" ? "min" : "max"}]]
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
# the free clock's tree on its path, lowest first. At a clock gate the walk goes on
# from the gate's clock input and drops the gated nets below it.
proc free_clock_nets {register} {
  set block [ord::get_db_block]
  set nets {}
  set net [[[$block findInst $register] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set nets {}
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $nets] == 0} { error "no free clock net above $register" }
  return $nets
}

proc sram_offset_ps {sram_name registers} {
  expr {[mean_register_arrival_ps $registers] - [clock_arrival_ps $sram_name/clk max]}
}

# Each SRAM's clock input joins the lowest net of the free clock's tree above its port
# registers, and moves one net up for as long as the SRAM is not the target ahead of
# their mean arrival at SS. Each round is timed with the wire to the pin.
proc attach_sram_clocks {detached target_ps} {
  set block [ord::get_db_block]
  set open {}
  foreach entry $detached {
    lassign $entry sram_name inst_name term original
    set registers [sram_port_registers $sram_name]
    set pin [[$block findInst $inst_name] findITerm $term]
    dict set open $sram_name [list $pin $registers [free_clock_nets [lindex $registers 0]] 0]
  }
  for {set round 0} {[dict size $open] > 0} {incr round} {
    dict for {sram_name entry} $open {
      lassign $entry pin registers nets level
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect [lindex $nets $level]
    }
    estimate_parasitics -placement
    report_wns
    dict for {sram_name entry} $open {
      lassign $entry pin registers nets level
      set offset [sram_offset_ps $sram_name $registers]
      set top [expr {$level + 1 >= [llength $nets]}]
      if {$offset >= $target_ps || $top} {
        puts [format "clock: %s joins %s, %.1f ps ahead of %d port registers" $sram_name \
          [[lindex $nets $level] getName] $offset [llength $registers]]
        dict unset open $sram_name
      } else {
        dict set open $sram_name [list $pin $registers $nets [expr {$level + 1}]]
      }
    }
  }
}
