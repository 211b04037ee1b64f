source flow/load.tcl
source flow/report.tcl
load_stage 5_2_route
set ::clock_tree_built 1
load_constraints

# FLAVOUR SWAPS
# The swaps change no footprint, pin or wire, so the extraction of route_eco.tcl's
# session still holds.
set block [ord::get_db_block]
set swap_file [open $build_dir/5_3_eco_swaps.txt]
set swaps 0
foreach line [split [read $swap_file] \n] {
  if {$line eq ""} continue
  lassign $line inst_name master_name
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "route_eco: cannot swap $inst_name to $master_name" }
  $inst swapMaster $master
  incr swaps
}
close $swap_file
puts "route_eco: $swaps flavour swaps applied to the routed database"
foreach corner $corners { read_spef -corner $corner $build_dir/5_3_route.spef }
report_wns
report_worst_slack -min

# HOLD BUFFERS TAKEN OUT
# route_eco.tcl lists the hold buffers on failing setup paths whose hold slack allows it.
# Each one's loads join its input net, which loses its wires and is routed again.
set block [ord::get_db_block]
set touched {}
set removal_file [open $build_dir/5_3_eco_removals.txt]
set removed 0
foreach name [split [string trim [read $removal_file]] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "route_eco: no hold buffer $name to take out" }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} { error "route_eco: hold buffer $name is not connected" }
  if {[$output_net getBTerms] ne ""} { error "route_eco: hold buffer $name drives a port" }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set touched [$input_net getName] $input_net
  incr removed
}
close $removal_file
puts "route_eco: $removed hold buffers taken out"
if {$removed > 0} {
  foreach corner $corners { read_spef -corner $corner $build_dir/5_3_route.spef }
  report_wns
  report_worst_slack -min
}

# HOLD BUFFERS
# Scan links and short paths between neighbours hold no logic cell to slow, so what
# the swaps leave takes delay buffers, and the router must connect them. Only the new
# cells may move in legalization, and only the nets that touch them lose their wires
# and are routed again.
# The detailed router still visits the whole block (2.4 hours in run pin-access-route),
# so the buffers are placed only when ROUTE_ECO_HOLD_BUFFERS is 1.
set hold_endpoints 1000
set hold_buffers_on [expr {[info exists ::env(ROUTE_ECO_HOLD_BUFFERS)] && $::env(ROUTE_ECO_HOLD_BUFFERS) eq "1"}]
set hold_ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max 0]
puts "route_eco: [llength $hold_ends] hold endpoints fail, buffers [expr {$hold_buffers_on ? "on" : "off"}]"
if {[llength $hold_ends] > 0 && $hold_buffers_on} {
  set_dont_use $repair_dont_use
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  # repair_timing and insert_buffer stop with EST-0104 once a cell has been swapped, so
  # each failing endpoint gets a delay buffer ahead of its pin from odb directly, one a
  # pass, where its setup slack keeps a guard. The global route runs afresh after the
  # edits.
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
}

# GLOBAL ROUTE OF THE TOUCHED NETS
if {[dict size $touched] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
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
if {[dict size $touched] > 0} {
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
}

# The database is written ahead of extraction, which rewrites the wires.
write_stage 5_3_eco
write_verilog $build_dir/5_3_eco.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner $corners { read_spef -corner $corner $build_dir/5_3_eco.spef }
report_stage 5_3_eco
