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

# A bank SRAM's gate is placed by its enable logic, up to 80 um from the SRAM's clock
# pin, and an ICGx1 over that wire gave 0.39 to 0.41 ns of slew at SS in run
# pin-access-route. A clock buffer beside each gate drives the wire instead.
proc buffer_sram_gates {master_name} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [sram_insts] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set name [$gate getName]_drive
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  if {$count != 8} { error "buffered $count SRAM gates, expected 8" }
  puts "clock: $count SRAM gates buffered with $master_name"
}

# BRANCH REGISTERS
# The builder can hang a register straight on a branch net, beside the clock buffers
# of the level below. In runs pin-access-route and route-balance it left
# g_bank[2].u_port.a_addr[7] on a branch net of bank 2's gated tree, 55.8 um from the
# net's BUFx12, and the wire gave its clock pin 73.85 ps of slew at TT (limit 60 ps).
# In run timing-driven-place u_halo.u_rx.in_data[113] stayed on such a net 21.0 um
# from its driver, and missing the leaf level it was clocked 76 ps ahead of the other
# port registers at SS (limit 50 ps). Every register on a branch net therefore joins
# the nearest leaf buffer under that net, through clock buffers only, which keeps its
# clock gate and puts it at the tree level of its neighbours.

# Whether a cell drives a connected net from an output other than a register's
proc drives_clock_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}

# Leaf buffers under a clock net, through clock buffers only
proc leaf_buffers_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[drives_clock_cells $output]} {
        lappend nets $output
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

proc rehang_branch_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_clock_cells $net]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} { lappend registers $iterm }
    }
    if {[llength $registers] == 0} continue
    set leaves [leaf_buffers_below $net]
    foreach iterm $registers {
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      set nearest ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set to_leaf [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
        if {$nearest eq "" || $to_leaf < $nearest_um} {
          set nearest $leaf
          set nearest_um $to_leaf
        }
      }
      if {$nearest eq ""} {
        puts "clock: [$register getName] stays on [$net getName], which has no leaf buffer below it"
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts [format "clock: %s moved from %s to leaf %s (%.1f um)" [$register getName] [$net getName] \
        [$nearest getName] $nearest_um]
      incr moved
    }
  }
  puts "clock: $moved registers moved from branch nets to leaf buffers"
  return $moved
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
# from the gate's clock input and drops the gated nets below it. The port's own net is
# left out, because an SRAM's wire on it slows the whole tree.
proc free_clock_nets {register} {
  set block [ord::get_db_block]
  set nets {}
  set net [[[$block findInst $register] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lappend nets $net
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

# SCAN LINKS
# Clock gate above a register, or "" on the free-running tree
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Capture and launch register of every scan link, found through buffers, whose two
# ends lie behind different clock gates
proc crossing_scan_links {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        if {[register_gate $source] ne [register_gate $inst]} { lappend found $inst $source }
        break
      }
      set input [$source findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $found
}

# Scan inputs of the links between two clock gates' branches, which routing moves
# most, held to an extra margin during hold repair as a minimum delay, which only
# slows scan data
proc hold_scan_crossings {margin_ps} {
  set pins {}
  foreach {capture launch} [crossing_scan_links] { lappend pins [get_pins [$capture getName]/SI] }
  puts "hold: [llength $pins] scan links between clock branches get $margin_ps ps more"
  if {[llength $pins] > 0} { set_min_delay $margin_ps -to $pins }
  return $pins
}

# TREE BALANCE
# The clock port at the top of a clock net, found through buffers and gates
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [$net getName]
}

# Registers of one clock grouped by the clock buffer that drives them. Registers hung
# straight on a gate or the port have no leaf and are left out.
proc clock_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves [[$driver getInst] getName] [$inst getName]
  }
  set found {}
  dict for {leaf registers} $leaves {
    if {[clock_source [[[[ord::get_db_block] findInst $leaf] findITerm Y] getNet]] eq $clock} { dict set found $leaf $registers }
  }
  return $found
}

# Puts a buffer between a pin and the net that drove it, beside the pin's cell.
proc insert_clock_delay {pin master_name} {
  set block [ord::get_db_block]
  set name clkdelay_[incr ::clock_delay_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc add_clock_delay {pin master_name count} {
  for {set buffer 0} {$buffer < $count} {incr buffer} { insert_clock_delay $pin $master_name }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# The clock cells above a leaf, from the leaf up to the port, each with its clock input
proc clock_ancestors {leaf} {
  set found {}
  set inst $leaf
  while 1 {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    lappend found [list $inst $input]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return $found
}

# Brings every leaf of one clock to within the tolerance of a common arrival at SS, timed
# on the parasitics of a trial global route, which the delay buffers of each round join
# incrementally. The global route put some leaves 44 ps earlier and others 28 ps later
# than the placement estimate with the clock wires on M5, so in run pin-access-route two
# leaves balanced on that estimate were 142 ps apart at global route
# (u_halo.cmd_region[4] and u_halo.u_tx.u_region.a_addr[0], the worst setup path). The
# target is the 95th percentile of the leaves, or the latest leaf less the window if
# that is later, so that the whole tree ends within the window of its latest leaf, and
# no tighter, which would only add delay.
# Each round counts the whole steps of delay that each leaf lacks, and puts each buffer
# as high in the tree as every leaf below that point lacks it, so that a gated sub-tree
# or a branch is delayed once at its top. The step is set above a buffer's delay, so
# that no leaf overshoots.
proc balance_clock_tree {clock window_ps tolerance_ps delay_master step_ps rounds} {
  global route_layer_adjustments
  set block [ord::get_db_block]
  set leaves [clock_leaves $clock]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 20 -allow_congestion
  estimate_parasitics -global_routing
  report_wns
  set leaf_means {}
  dict for {leaf registers} $leaves { lappend leaf_means [mean_register_arrival_ps $registers] }
  set latest [tcl::mathfunc::max {*}$leaf_means]
  set target [expr {max($latest - $window_ps, [percentile $leaf_means 0.95])}]
  puts [format "clock: %s has %d leaves, arrivals %.1f to %.1f ps at SS, target %.1f ps" $clock \
    [dict size $leaves] [tcl::mathfunc::min {*}$leaf_means] $latest $target]

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      global_route -end_incremental
      estimate_parasitics -global_routing
      report_wns
    }
    set fewest {}
    set parent {}
    set early 0
    dict for {leaf registers} $leaves {
      set missing [expr {$target - [mean_register_arrival_ps $registers]}]
      set count [expr {$missing > $tolerance_ps ? max(1, int($missing / $step_ps)) : 0}]
      if {$count > 0} { incr early }
      set above ""
      foreach entry [lreverse [clock_ancestors [$block findInst $leaf]]] {
        set pin [lindex $entry 1]
        if {![dict exists $fewest $pin] || $count < [dict get $fewest $pin]} { dict set fewest $pin $count }
        dict set parent $pin $above
        set above $pin
      }
    }
    puts "clock: round $round, $early leaves more than $tolerance_ps ps early"
    if {$early == 0} break
    global_route -start_incremental
    dict for {pin count} $fewest {
      set above [dict get $parent $pin]
      set extra [expr {$count - ($above eq "" ? 0 : [dict get $fewest $above])}]
      if {$extra > 0} {
        add_clock_delay $pin $delay_master $extra
        incr added $extra
      }
    }
  }
  if {$round > $rounds} { global_route -end_incremental }
  puts "clock: $added delay buffers added to $clock"
  return $target
}
