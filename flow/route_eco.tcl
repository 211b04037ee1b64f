source flow/load.tcl
source flow/report.tcl
load_stage 5_2_route
set ::clock_tree_built 1
load_constraints

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_route.spef
foreach corner $corners { read_spef -corner $corner $build_dir/5_3_route.spef }
report_wns
report_tns

# VT SWAPS
# The routed database is repaired by swapping cells between the three flavours, which
# share footprint and pins, so every route stays as it is. repair_timing crashed in
# replaceCell on a routed database with extracted parasitics, and resizing or buffering
# would need the router again.
set flavours {R L SL}
proc swapped_master {inst step} {
  global flavours
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} { return "" }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  return [[ord::get_db] findMaster $base[lindex $flavours $index]]
}

# The logic cells of a path's data part with their output pins, from its endpoint back
# to the launching register
proc data_path_cells {path_end} {
  set found {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} break
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} break
    if {[get_property $pin direction] eq "output"} { lappend found $inst $pin }
  }
  return $found
}

proc count_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [[$inst getMaster] isFiller]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  list $cells $slvt
}

# SETUP
# Each pass speeds up every logic cell on the worst path of each failing endpoint by one
# flavour, while SLVT stays under the specification's 28% of cells with 1% to spare.
set slvt_limit 0.27
set setup_passes 8
set setup_endpoints 1000
lassign [count_cells] cell_count slvt_count
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count $setup_endpoints -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} break
  set swaps 0
  set done {}
  foreach path_end $ends {
    foreach {inst pin} [data_path_cells $path_end] {
      if {[dict exists $done $inst]} continue
      dict set done $inst 1
      set master [swapped_master $inst 1]
      if {$master eq ""} continue
      if {[string match *_SL [$master getName]]} {
        if {$slvt_count >= $slvt_limit * $cell_count} continue
        incr slvt_count
      }
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "route_eco: setup pass $pass, [llength $ends] failing endpoints, $swaps cells one flavour faster"
  report_wns
  if {$swaps == 0} break
}

# HOLD
# A cell on a failing hold path at FF is slowed by one flavour where the setup slack
# through it at SS keeps a guard.
set hold_passes 4
set hold_endpoints 1000
set setup_guard_ps 40
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} break
  set swaps 0
  set done {}
  foreach path_end $ends {
    foreach {inst pin} [data_path_cells $path_end] {
      if {[dict exists $done $inst]} continue
      dict set done $inst 1
      set master [swapped_master $inst -1]
      if {$master eq ""} continue
      set setup_path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
      if {$setup_path eq "NULL" || [$setup_path slack] * 1e12 < $setup_guard_ps} continue
      if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_count -1 }
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "route_eco: hold pass $pass, [llength $ends] failing endpoints, $swaps cells one flavour slower"
  report_wns
  if {$swaps == 0} break
}
lassign [count_cells] cell_count slvt_count
puts [format "route_eco: SLVT %.1f%% of %d cells" [expr {100.0 * $slvt_count / $cell_count}] $cell_count]

write_stage 5_3_eco
write_verilog $build_dir/5_3_eco.v
report_stage 5_3_eco
