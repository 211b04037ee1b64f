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
# Sign-off read 2.6 ps less than this stage on run pin-access-route's worst path, so the
# passes aim 5 ps above zero.
set setup_passes 8
set setup_endpoints 1000
set setup_target_ps 5
lassign [count_cells] cell_count slvt_count
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count $setup_endpoints -endpoint_path_count 1 -slack_max $setup_target_ps]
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

# SLEW
# The driver of a pin whose slew at SS lies within a margin of the limit is made one
# flavour faster, which lowers its output slew without a new route. In run
# pin-access-route sign-off found 379 such pins after extraction, most of them 0 to
# 16% over the 0.32 ns limit, which the repair on the trial route had met.
set slew_limit_ps 320
set slew_margin_ps 20
set slew_passes 3
set slew_report $report_dir/5_3_eco_slew.txt
set_max_transition [expr {$slew_limit_ps - $slew_margin_ps}] [current_design]
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  report_check_types -max_slew -violators > $slew_report
  set swaps 0
  set pins 0
  set done {}
  set report [open $slew_report]
  foreach line [split [read $report] \n] {
    if {![string match *VIOLATED* $line]} continue
    incr pins
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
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
  close $report
  puts "route_eco: slew pass $pass, $pins pins within $slew_margin_ps ps of the limit, $swaps drivers one flavour faster"
  if {$swaps == 0} break
}
set_max_transition $slew_limit_ps [current_design]
report_wns
report_worst_slack -min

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

# HOLD BUFFERS
# Scan links and short paths between neighbours hold no logic cell to slow, so what
# the swaps leave takes delay buffers, and the router must connect them. Only the new
# cells may move in legalization, and only the nets that touch them lose their wires
# and are routed again.
# The detailed router then works through the whole block again (2.4 hours in run
# pin-access-route, where the ECO's first iteration ran at the full route's pace), so
# the buffers are placed only when ROUTE_ECO_HOLD_BUFFERS is 1.
set hold_ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max 0]
set hold_buffers_on [expr {[info exists ::env(ROUTE_ECO_HOLD_BUFFERS)] && $::env(ROUTE_ECO_HOLD_BUFFERS) eq "1"}]
puts "route_eco: [llength $hold_ends] hold endpoints left for buffers, buffers [expr {$hold_buffers_on ? "on" : "off"}]"
if {[llength $hold_ends] > 0 && $hold_buffers_on} {
  set_dont_use $repair_dont_use
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  # repair_timing and insert_buffer stop here with EST-0104 once a cell has been
  # swapped, so each failing endpoint gets a delay buffer ahead of its pin from odb
  # directly, one a pass, where its setup slack keeps a guard. The global route runs
  # afresh after the edits.
  set block [ord::get_db_block]
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
  }
  set hold_buffer BUFx2_ASAP7_75t_R
  set hold_buffer_passes 4
  set hold_buffer_margin_ps 5
  set hold_setup_guard_ps 60
  set hold_buffers 0
  for {set pass 1} {$pass <= $hold_buffer_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 \
      -slack_max $hold_buffer_margin_ps]
    if {[llength $ends] == 0} break
    set inserted 0
    foreach path_end $ends {
      set pin [$path_end pin]
      set setup_path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
      if {$setup_path ne "NULL" && [$setup_path slack] * 1e12 < $hold_setup_guard_ps} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set name eco_hold_[incr hold_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer] $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    puts "route_eco: hold buffer pass $pass, [llength $ends] failing endpoints, $inserted buffers"
    report_worst_slack -min
    if {$inserted == 0} break
  }

  # Legalize the new cells with every other cell locked. A cell of another size would
  # have other pins, so its nets would be routed again like a new cell's, while a
  # flavour swap keeps footprint and pins.
  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set footprint [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq $footprint} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  detailed_placement -max_displacement $legalize_reach_um
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts "route_eco: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] hold buffers, [llength $locked] cells locked, [dict size $touched] nets to route again"

  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 20 -allow_congestion
}

# ROUTE OF THE TOUCHED NETS
# DRT-1231 can stop the router on a pin of an untouched net that has lost its access.
# That net's wire is removed too and the router runs once more. A Tcl error carries
# only the message's number, so the router's output is kept to find the net.
if {[info exists touched] && [dict size $touched] > 0} {
  set block [ord::get_db_block]
  set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
  set route_tries 3
  for {set try 1} {$try <= $route_tries} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set error_line [lindex [lsearch -all -inline [split $route_log \n] "*ERROR*"] end]
    puts "route_eco: router stopped: $message, $error_line"
    set net NULL
    if {[regexp {on net (\S+)} $error_line -> name]} {
      set net [$block findNet [string map {\\ {}} [string trimright $name .]]]
    } elseif {[regexp {access point for (\S+)/(\S+)} $error_line -> inst_name term_name]} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$try == $route_tries || $net eq "NULL"} {
      error "route_eco: the router stopped on no net that can be routed again"
    }
    puts "route_eco: [$net getName] routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_eco.spef
  foreach corner $corners { read_spef -corner $corner $build_dir/5_3_eco.spef }
  report_wns
  report_worst_slack -min
}

write_stage 5_3_eco
write_verilog $build_dir/5_3_eco.v
report_stage 5_3_eco
