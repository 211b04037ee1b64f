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

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_floorplan
write_verilog $build_dir/2_floorplan.v
source flow/report.tcl
report_stage 2_floorplan
