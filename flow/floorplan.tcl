source flow/load.tcl
source flow/scan.tcl
load_netlist $build_dir/1_synth.v
load_constraints

# SCAN FLOPS
swap_scan_flops

# CORE SIZE
# The outline was frozen with the RTL, so a later netlist moves the utilization and
# never the die. The cell and macro areas are reported against it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set bank [[ord::get_db] findMaster $bank_master]
set table [[ord::get_db] findMaster $table_master]
set bank_width [expr {double([$bank getWidth]) / $micron}]
set bank_height [expr {double([$bank getHeight]) / $micron}]
set table_width [expr {double([$table getWidth]) / $micron}]
set table_height [expr {double([$table getHeight]) / $micron}]

set x_grid 0.432
set y_grid 2.16
set width $core_width_um
set height $core_height_um
if {$height < 2 * $bank_height + 3 * $band_um} { error "core height $height um cannot hold two bank rows and three bands" }
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]

# The die is wider than the core by one margin all round, so that the outer rails keep
# their vias to the M5 straps.
set die_width [expr {$width + 2 * $core_margin_um}]
set die_height [expr {$height + 2 * $core_margin_um}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um [expr {$width + $core_margin_um}] [expr {$height + $core_margin_um}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACRO FIELD
# Two rows of four banks, each row two facing pairs: a bank mirrored (pins east), a
# channel for both bank ports, a bank at R0 (pins west). The north and south bands hold
# only the broadcast stages and keep the plan's 14 um; the spare height goes to the
# middle band, which carries the lane buses and the bank ports' fan-out.
set pair_width [expr {2 * $bank_width + $bank_channel_um}]
set field_right [expr {$core_margin_um + $width - $east_strip_um}]
set field_left [expr {$field_right - 2 * $pair_width}]
set field_left [expr {$core_margin_um + floor(($field_left - $core_margin_um) / $x_grid) * $x_grid}]
set band [expr {ceil($band_um / $y_grid) * $y_grid}]
set north_row [expr {floor(($height - $band - $bank_height) / $y_grid) * $y_grid}]
set row_bottom [list [expr {$core_margin_um + $band}] [expr {$core_margin_um + $north_row}]]

set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { error "bank index not found in [$inst getName]" }
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$field_left + $pair * $pair_width + $side * ($bank_width + $bank_channel_um)}]
  set y [lindex $row_bottom [expr {$index / 4}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
  incr banks
}
if {$banks != 8} { error "found $banks banks, expected 8" }

# TABLES
# Both tables stand against the macro field, pins facing west towards the spread and
# gather logic, the derivative table above the middle band and the value table below
# it. At mid-height they closed the band's west end, and the lane buses then crossed
# the first banks on M6 (13,570 of 22,705 overflows at global route). The bank's top
# is off the row grid, so the value table drops to the grid below it.
set band_bottom [expr {[lindex $row_bottom 0] + $bank_height}]
set band_top [lindex $row_bottom 1]
set tables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  switch -glob [$inst getName] {
    *u_value_table* { set y [expr {$core_margin_um + floor(($band_bottom - $table_height - $core_margin_um) / $y_grid) * $y_grid}] }
    *u_deriv_table* { set y $band_top }
    default { error "unknown table [$inst getName]" }
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$field_left - $table_width}] $y] -orientation R0
  incr tables
}
if {$tables != 2} { error "found $tables tables, expected 2" }

# ROWS AND TAPS
# Rows stop 1.08 um beside a macro and 0.54 um above or below it, which keeps its pins free.
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# BROADCAST BANDS
# Stage 1 of the broadcast pipe is fenced into the north band and stage 2 into the south
# band, so that the bus runs once straight down over the macro field.
proc fence {name cells box} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts "floorplan: [llength $cells] cells fenced in $name"
}
proc port_flops {pattern direction} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $inst }
      if {$direction eq "out" && [$iterm isOutputSignal]} {
        lappend found $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal]} { lappend found [$driver getInst] }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set field_top [expr {[lindex $row_bottom 1] + $bank_height}]
fence bcast_stage1 [port_flops bcast_in* in] [list $field_left $field_top $field_right [expr {$height + $core_margin_um}]]
fence bcast_stage2 [port_flops bcast_out* out] [list $field_left $core_margin_um $field_right [lindex $row_bottom 0]]

# SPARE CELLS
# Each region gets its clusters on an even grid, one cluster in one row segment near
# each grid point, clear of the taps and end caps. The cells are fixed and, with their
# tie nets, marked dont-touch below, so that no placement or repair moves, sizes or
# removes them. Outputs stay open.
source flow/regions.tcl
set regions [cell_regions]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {y x0 x1} {
  global occupied
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}

# The free row segment in a region nearest a point, as x, y and orientation
proc cluster_slot {box x y width} {
  global row_list
  lassign $box rx0 ry0 rx1 ry1
  set rows {}
  foreach row $row_list {
    lassign $row x0 y0 x1 y1
    if {$y0 < $ry0 || $y1 > $ry1 || $x1 <= $rx0 || $x0 >= $rx1} continue
    lappend rows [list [expr {abs(($y0 + $y1) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign [lindex $entry 1] x0 y0 x1 y1 orient site
    set low [expr {max($x0, $rx0)}]
    set high [expr {min($x1, $rx1) - $width}]
    if {$high < $low} continue
    set start [expr {min(max($x - $width / 2, $low), $high)}]
    set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
    for {set step 0} {$step <= ($high - $low) / $site + 1} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $low || $candidate > $high} continue
        if {[span_free $y0 $candidate [expr {$candidate + $width}]]} { return [list $candidate $y0 $orient] }
      }
    }
  }
  return ""
}

set spare_masters {}
foreach {cell count} $spare_mix {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} { error "spare cell ${cell}_ASAP7_75t_$spare_flavour not found" }
  for {set copy 0} {$copy < $count} {incr copy} { lappend spare_masters [list $cell $copy $master] }
}
set tie_master [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
foreach term [$tie_master getMTerms] {
  if {[$term getIoType] eq "OUTPUT"} { set tie_output [$term getName] }
}

# The cluster's cells in row order, each tie cell ahead of the cells it feeds
set cluster_order {}
set inputs 0
set ties 0
foreach entry $spare_masters {
  set master [lindex $entry 2]
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { incr count }
  }
  if {$ties == 0 || $inputs + $count > $spare_tie_inputs} {
    lappend cluster_order [list tie $ties $tie_master]
    incr ties
    set inputs 0
  }
  incr inputs $count
  lappend cluster_order $entry
}
set cluster_width 0
foreach entry $cluster_order { incr cluster_width [[lindex $entry 2] getWidth] }

set spare_count 0
set spare_objects {}
dict for {region count} $spare_clusters {
  if {![dict exists $regions $region]} { error "spare region $region is not in the floorplan" }
  lassign [dict get $regions $region] x0 y0 x1 y1
  set columns [expr {max(1, round(sqrt($count * double($x1 - $x0) / ($y1 - $y0))))}]
  set lines [expr {int(ceil(double($count) / $columns))}]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set x [expr {$x0 + round(($cluster % $columns + 0.5) * ($x1 - $x0) / $columns)}]
    set y [expr {$y0 + round(($cluster / $columns + 0.5) * ($y1 - $y0) / $lines)}]
    set slot [cluster_slot [list $x0 $y0 $x1 $y1] $x $y $cluster_width]
    if {$slot eq ""} { error "no row segment in $region for spare cluster $cluster" }
    lassign $slot x y orient
    dict lappend occupied $y [list $x [expr {$x + $cluster_width}]]
    set prefix spare_${region}_$cluster
    set net NULL
    set members {}
    set nets {}
    foreach entry $cluster_order {
      lassign $entry cell copy master
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$copy]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      incr x [$master getWidth]
      incr spare_count
      if {$cell eq "tie"} {
        set net [odb::dbNet_create $block ${prefix}_low_$copy]
        lappend nets $net
        [$inst findITerm $tie_output] connect $net
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $net }
      }
    }
    lappend spare_objects {*}$members {*}$nets

    # The broadcast bands are fences, so their spares join the band's group.
    if {$region in {north south}} {
      set group [$block findGroup [dict get {north bcast_stage1 south bcast_stage2} $region]]
      foreach inst $members { $group addInst $inst }
    }
  }
}
puts "floorplan: $spare_count spare cells in [tcl::mathop::+ {*}[dict values $spare_clusters]] clusters"

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

# The spare cells become dont-touch once their supply pins are connected, because
# global_connect skips a dont-touch cell.
foreach object $spare_objects { $object setDoNotTouch 1 }

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_floorplan
write_verilog $build_dir/2_floorplan.v
source flow/report.tcl
report_stage 2_floorplan
