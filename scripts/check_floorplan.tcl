source flow/config.tcl
set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} { puts "check_floorplan: FAIL $message" }
}
proc note {message} { puts "check_floorplan: $message" }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }
proc on_grid {value pitch} { expr {abs($value / $pitch - round($value / $pitch)) < 1e-6} }

# SETTINGS
if {$core_width_um != 204.336 || $core_height_um != 265.680} { fail "core is set to $core_width_um x $core_height_um um, not the frozen 204.336 x 265.680 um" }
if {[lindex $signal_layers end] ne "M7" || [lindex $clock_layers end] ne "M7"} { fail "signals may be routed above M7" }
if {$supply_layers ne {M8 M9}} { fail "supply layers are $supply_layers, not M8 M9" }
if {$scan_chains_clk != 7 || $scan_chains_hclk != 1} { fail "scan chains are $scan_chains_clk on clk and $scan_chains_hclk on hclk" }

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "check_floorplan: FAIL no database given in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { global micron; expr {$value / $micron} }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {![near [expr {$core_height / $core_width}] 1.3 0.02]} { fail "core is [format %.2f $core_width] x [format %.2f $core_height] um, not 1.3 tall to 1 wide" }
if {![near $die_width 208.656 0.001] || ![near $die_height 270.0 0.001]} { fail "die is [format %.3f $die_width] x [format %.3f $die_height] um, not the frozen 208.656 x 270.000 um" }
set cell_area 0.0
set macro_area 0.0
set macros {}
set placed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} { set placed 0 }
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]
if {!$placed} {
  if {![near $utilization 53 2.0]} { fail [format "starting utilization %.1f%% is not 53%%" $utilization] }
} elseif {$utilization > 66} {
  fail [format "placed utilization %.1f%% is over 66%%" $utilization]
}

# MACROS
set banks 0
set tables 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set orient [$inst getOrient]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![on_grid [expr {$y0 - $core_y0}] $row_height] || ![on_grid $y0 0.048]} { fail "$name at y $y0 is off the row or M4 track grid" }
  if {![on_grid $x0 0.001]} { fail "$name at x $x0 is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} { fail "$name overlaps [$other getName]" }
  }
  if {$master eq $bank_master} {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index]} { fail "$name has no bank index"; continue }
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} { fail "bank $index is $orient, not $expected" }
    dict set bank_box $index [list $x0 $y0 [um [$box xMax]] [um [$box yMax]]]
    incr banks
  } elseif {$master eq $table_master} {
    if {$orient ne "R0"} { fail "$name is $orient, its pins must face west" }
    dict set table_box $name [list $x0 $y0 [um [$box xMax]] [um [$box yMax]]]
    incr tables
  } else {
    fail "unexpected macro $name ($master)"
  }
}
if {$banks != 8 || $tables != 2} { fail "found $banks banks and $tables tables, expected 8 and 2" }
if {$banks == 8} {
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $bank_box $index] x0 y0 x1 y1
    set row [expr {$index / 4}]
    lassign [dict get $bank_box [expr {$row * 4}]] row_x0 row_y0
    if {![near $y0 $row_y0 0.001]} { fail "bank $index is not in the row of bank [expr {$row * 4}]" }
    if {$index % 2} {
      lassign [dict get $bank_box [expr {$index - 1}]] mate_x0 mate_y0 mate_x1
      if {![near [expr {$x0 - $mate_x1}] $bank_channel_um 0.06]} { fail "channel between banks [expr {$index - 1}] and $index is [format %.2f [expr {$x0 - $mate_x1}]] um" }
    }
  }
  lassign [dict get $bank_box 4] x0 north_y0
  lassign [dict get $bank_box 0] x0 south_y0 x1 south_y1
  if {$north_y0 <= $south_y1} { fail "bank rows overlap" }
  foreach band [list [expr {$south_y0 - $core_y0}] [expr {$north_y0 - $south_y1}] [expr {$core_y0 + $core_height - [lindex [dict get $bank_box 4] 3]}]] {
    if {$band < $band_um - 0.001} { fail "a band of [format %.2f $band] um is under $band_um um" }
  }
  set field_left [lindex [dict get $bank_box 0] 0]
  if {$tables == 2} {
    dict for {name box} $table_box {
      if {![near [lindex $box 2] $field_left 0.001]} { fail "$name does not stand against the macro field" }
      if {[lindex $box 1] < $north_y0 - 0.001 && [lindex $box 3] > $south_y1 + 0.001} { fail "$name closes the middle band" }
    }
  }
}

# KEEP-OUTS
# No standard cell within 1 um of a macro, and the broadcast stages inside their bands.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $micron && [$m xMin] - $micron < [$box xMax] &&
        [$box yMin] < [$m yMax] + 0.5 * $micron && [$m yMin] - 0.5 * $micron < [$box yMax]} {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [[$inst getMaster] getType] ne "ENDCAP"} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
foreach {group band} {bcast_stage1 north bcast_stage2 south} {
  set region [$block findRegion $group]
  if {$region eq "NULL"} { fail "region $group is missing"; continue }
  set box [lindex [$region getBoundaries] 0]
  set members [[$block findGroup $group] getInsts]
  if {[llength $members] < 288} { fail "$group holds [llength $members] cells, fewer than the bus width" }
  if {$band eq "north" && [um [$box yMin]] < [lindex [dict get $bank_box 4] 3] - 0.001} { fail "$group reaches below the north band" }
  if {$band eq "south" && [um [$box yMax]] > [lindex [dict get $bank_box 0] 1] + 0.001} { fail "$group reaches above the south band" }
  foreach inst $members {
    if {![$inst isPlaced]} continue
    set b [$inst getBBox]
    if {[$b xMin] < [$box xMin] || [$b xMax] > [$box xMax] || [$b yMin] < [$box yMin] || [$b yMax] > [$box yMax]} {
      fail "[$inst getName] lies outside $group"
    }
  }
}

# SPARE CELLS
# Every region holds its clusters, fixed, dont-touch and RVT, with each input on a tie
# cell and the supply pins connected.
source flow/regions.tcl
set spare_regions [expr {$banks == 8 ? [cell_regions] : {}}]
set spare_cells {}
set spare_groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([0-9]+)_[a-z0-9]+_[0-9]+$} $name -> planned cluster]} continue
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$spare_flavour $master]} { fail "$name is $master, not of flavour $spare_flavour" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
  if {![$inst isDoNotTouch]} { fail "$name is not dont-touch" }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "$name/[[$term getMTerm] getName] is on no supply net"
    }
    if {![$term isInputSignal]} continue
    set driver [expr {[$term getNet] eq "NULL" ? "NULL" : [[$term getNet] getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${spare_tie}_* [[[$driver getInst] getMaster] getName]]} {
      fail "$name/[[$term getMTerm] getName] is not tied"
    }
  }
  lassign [$inst getLocation] x y
  set region [region_of $spare_regions $x $y]
  if {$region ne $planned} { fail "$name lies in [expr {$region eq "" ? "no region" : $region}], not $planned" }
  dict incr spare_cells $region
  dict set spare_groups $region $cluster 1
}
dict for {region planned} $spare_clusters {
  set cells [expr {[dict exists $spare_cells $region] ? [dict get $spare_cells $region] : 0}]
  set clusters [expr {[dict exists $spare_groups $region] ? [dict size [dict get $spare_groups $region]] : 0}]
  note "spare cells in $region: $cells in $clusters clusters"
  if {$cells == 0} {
    fail "region $region holds no spare cells"
  } elseif {$clusters < $planned} {
    fail "region $region holds $clusters spare clusters, $planned planned"
  }
}

# PINS
proc edge_of {port} {
  global die
  set pin [lindex [$port getBPins] 0]
  if {$pin eq ""} { return none }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
  if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
  if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
  if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
  return [list inside $layer 0]
}
set sides {halo_* east bcast_in* north bcast_out* south VDD none VSS none * west}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides { if {[string match $pattern $name]} break }
  lassign [edge_of $port] edge layer position
  set layer_expected [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$edge ne $side} { fail "$name is on the $edge edge, not $side" } elseif {$layer ne $layer_expected} { fail "$name is on $layer, not $layer_expected" }
  if {$name eq "clk" && ![near [um $position] [expr {$die_height / 2}] 2.0]} { fail "clk is not at the middle of the west edge" }
  dict set pin_position $name [um $position]
}
for {set bit 0} {$bit < 288} {incr bit} {
  if {![dict exists $pin_position "bcast_in\[$bit\]"] || ![dict exists $pin_position "bcast_out\[$bit\]"]} { fail "bcast bit $bit is missing"; break }
  set x [dict get $pin_position "bcast_in\[$bit\]"]
  if {![near $x [dict get $pin_position "bcast_out\[$bit\]"] 0.05]} { fail "bcast_in\[$bit\] and bcast_out\[$bit\] are not aligned"; break }
  if {$banks == 8 && ($x < $field_left || $x > [lindex [dict get $bank_box 3] 2])} { fail "bcast bit $bit lies outside the macro field"; break }
}

# POWER GRID
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "supply net $name is missing"; continue }
  set layers {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { foreach box [$pin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 } }
  }
  if {[dict keys $layers] ne "M9"} { fail "$name pins are on [dict keys $layers], not M9" }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict incr straps [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M5 M8 M9} {
    if {![dict exists $straps $layer]} { fail "$name has no $layer straps" }
  }
  foreach layer [dict keys $straps] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M8 M9}} { fail "$name has shapes on $layer" }
  }
}

# SCAN CHAINS
set scan_flops {}
set stitched 1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[string match DFF* $master]} {
      set first 0
      foreach pattern $sync_first_stage { if {[string match $pattern [$inst getName]]} { set first 1 } }
      if {!$first} { fail "[$inst getName] is a flop without scan" }
    }
    continue
  }
  dict set scan_flops [$inst getName] 0
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { set stitched 0 }
}
if {!$stitched} {
  note "[dict size $scan_flops] scan flops, chains not stitched yet"
} else {
  # The next scan flop from a net, through the port, hold and repair buffers between.
  # Every net reached on the way is left in reached.
  proc next_scan_flop {start} {
    upvar reached reached
    set reached {}
    set queue [list $start]
    while {[llength $queue] > 0 && [llength $reached] < 50} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [lsearch -exact $reached $net] >= 0} continue
      lappend reached $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    return "NULL"
  }
  set chains 0
  for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_hclk} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set reached {}
    while {$net ne "NULL"} {
      set next [next_scan_flop $net]
      if {$next eq "NULL"} break
      set name [$next getName]
      if {[dict get $scan_flops $name]} { fail "$name is on two chains"; break }
      dict set scan_flops $name 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$length == 0 || $out eq "NULL" || [lsearch -exact $reached [$out getNet]] < 0} {
      fail "chain $chain does not run from scan_in to scan_out"
    } else {
      incr chains
    }
    note "chain $chain: $length flops"
  }
  set loose [llength [lmap {name on} $scan_flops {if {$on} continue; set name}]]
  if {$loose} { fail "$loose scan flops are on no chain" }
  if {$chains != 8} { fail "$chains complete chains, expected 8" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
