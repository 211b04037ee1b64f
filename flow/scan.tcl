# SCAN FLOP SWAP
# scan_replace does not handle the ASAP7 flops, so each DFFHQN is rebuilt as the SDFH of the
# same size and flavour. SI is looped to the flop's own QN until the chains are stitched.
proc swap_scan_flops {} {
  global sync_first_stage
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} { error "scan_en has no net in the netlist" }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue
    set name [$inst getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
      if {[string match $pattern $name]} { set first_stage 1 }
    }
    if {$first_stage} { lappend kept $name; continue }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept: [join $kept {, }]"
  if {[llength $kept] == 0} { error "no synchronizer first stage matched $sync_first_stage" }
  return $swapped
}

# SCAN STITCHING
# Flops of each clock are cut into horizontal bands of equal count, one a chain. A chain
# runs east through the lower half of its band and back west through the upper half, in
# 5 um columns of alternating direction, so that it starts and ends by the west edge pins.
proc stitch_scan_chains {buffer_cell} {
  global scan_chains_clk scan_chains_hclk
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} { error "no buffer cell $buffer_cell" }
  set strip [expr {[$block getDbUnitsPerMicron] * 5}]
  set chain 0
  set report {}
  foreach {clock count} [list clk $scan_chains_clk hclk $scan_chains_hclk] {
    set flops {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
      set half [expr {[llength $members] / 2}]
      set ordered [concat [walk_columns [lrange $members 0 [expr {$half - 1}]] 1 $strip] \
                          [walk_columns [lrange $members $half end] -1 $strip]]
      set previous [buffer_scan_in $block $chain $buffer_master]
      foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      connect_scan_out $block $chain $previous $buffer_master
      lappend report "chain $chain $clock [llength $ordered]"
      incr chain
    }
  }
  puts "scan: [join $report {; }]"
  return $chain
}

# Orders flops column by column, east for a direction of 1 and west for -1, with the
# direction along y turning at every column.
proc walk_columns {flops direction strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {$x / $strip}]
    lappend keyed [list [expr {$direction * $column}] [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

# PORT BUFFERS
# buffer_ports runs before the chains exist, when scan_in has no load and scan_out is
# tied low, so it skips every scan port. Each chain gets its own port buffers here,
# placed at the pin for the legalizer to settle.
proc place_at_pin {block buffer port} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  if {$pin eq ""} { error "$port has no pin" }
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Returns the buffered net that the chain's first SI takes.
proc buffer_scan_in {block chain master} {
  set port_net [$block findNet "scan_in\[$chain\]"]
  if {$port_net eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  place_at_pin $block $buffer "scan_in\[$chain\]"
  return $net
}

# The RTL ties scan_out low. The port is moved onto a buffer of the chain's last net,
# and a tie cell left without loads is removed. Synthesis shares one tie net, which may
# carry the port's name, so it is renamed: a netlist joins a net and a port of one name.
proc connect_scan_out {block chain net master} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "scan_out\[$chain\] is missing" }
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [$old getName] eq [$port getName]} {
    $old rename "scan_out_tie_$chain"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block [$port getName]]
  if {$port_net eq "NULL"} { error "a net already has the name [$port getName]" }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  place_at_pin $block $buffer [$port getName]
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}

# SCAN ENABLE TREE
# repair_design rebuilds the 17,000-load scan enable net one buffer at a time and
# updates its parasitics after each, which took over 45 minutes without finishing.
# The net is given a two-level tree by location instead: a leaf buffer for the scan
# flops of each tile, and a branch buffer for each block of tiles, which repair then
# only sizes.
proc buffer_scan_enable {tile_um tiles_per_branch leaf_cell branch_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tile [expr {round($tile_um * $micron)}]
  set trunk ""
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$trunk eq ""} { set trunk $net } elseif {$net ne $trunk} { error "scan flop [$inst getName] has its own scan enable net" }
    lappend loads $pin
  }
  if {$trunk eq ""} { error "no scan flops found" }

  # Leaves, one a tile
  set tiles {}
  foreach pin $loads {
    lassign [[$pin getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $pin
  }
  set leaves {}
  set count 0
  dict for {key pins} $tiles {
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_cell] "scan_en_leaf_$count"]
    set net [odb::dbNet_create $block "scan_en_leaf_net_$count"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend leaves [list $key $buffer]
    incr count
  }

  # Branches, one a block of tiles, fed from the original net
  set branches {}
  foreach leaf $leaves {
    lassign $leaf key buffer
    lassign $key tx ty
    dict lappend branches "[expr {$tx / $tiles_per_branch}] [expr {$ty / $tiles_per_branch}]" $buffer
  }
  set branch_count 0
  dict for {key buffers} $branches {
    set branch [odb::dbInst_create $block [$db findMaster $branch_cell] "scan_en_branch_$branch_count"]
    set net [odb::dbNet_create $block "scan_en_branch_net_$branch_count"]
    [$branch findITerm Y] connect $net
    [$branch findITerm A] connect $trunk
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
      [$buffer findITerm A] connect $net
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $branch setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $branch setPlacementStatus PLACED
    incr branch_count
  }
  puts "scan: scan enable of [llength $loads] flops buffered by $count leaves and $branch_count branches"
}
