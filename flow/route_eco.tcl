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
  if {[$inst isDoNotTouch]} { return "" }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} { return "" }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  return [[ord::get_db] findMaster $base[lindex $flavours $index]]
}

# Extraction rewrites this session's wires, which left run pin-access-route's final
# database with thousands of shorts, rect-only and min-area errors in the router's own
# check. The swaps are therefore kept as a list, which route_eco_apply.tcl applies to
# the routed database as the router wrote it.
set flavour_swaps {}
proc swap_flavour {inst master} {
  lappend ::flavour_swaps [list [$inst getName] [$master getName]]
  $inst swapMaster $master
}

# The register that launches a path
proc launch_register {path_end} {
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} break
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} { return $inst }
  }
  return ""
}

# Worst setup slack in ps over a register's data pins, which a slower register
# changes through its clock-to-output and its setup time. The pin property comes in
# the user's time unit.
proc register_setup_slack_ps {inst} {
  set worst ""
  foreach term {D SI QN Q} {
    set pin [get_pins -quiet [$inst getName]/$term]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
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

# SLVT BUDGET
# Every pass that speeds cells up keeps SLVT under the specification's 28% of cells
# with 1% to spare.
set slvt_limit 0.27
lassign [count_cells] cell_count slvt_count

# SLEW
# The driver of a pin whose slew at SS lies within a margin of the limit is made one
# flavour faster, which lowers its output slew without a new route. Clock cells stay
# as they are, since a faster branch moves its registers' arrival (a trial pass that
# swapped clock cells on run pin-access-route's route lost 41 ps of setup). Sign-off
# found 379 pins over the 0.32 ns limit on that route, most of them by 0 to 16%, which
# the repair on the trial route had met.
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
    if {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    set master [swapped_master $inst 1]
    if {$master eq ""} continue
    if {[string match *_SL [$master getName]]} {
      if {$slvt_count >= $slvt_limit * $cell_count} continue
      incr slvt_count
    }
    swap_flavour $inst $master
    incr swaps
  }
  close $report
  puts "route_eco: slew pass $pass, $pins pins within $slew_margin_ps ps of the limit, $swaps drivers one flavour faster"
  if {$swaps == 0} break
}
set_max_transition $slew_limit_ps [current_design]
report_wns
report_worst_slack -min

# CAPACITANCE
# A flavour swap keeps a cell's capacitance limit, so pins over it are only reported
# here, where they show before sign-off.
set cap_report $report_dir/5_3_eco_capacitance.txt
report_check_types -max_capacitance -violators > $cap_report
set cap_pins 0
set report [open $cap_report]
foreach line [split [read $report] \n] { if {[string match *VIOLATED* $line]} { incr cap_pins } }
close $report
puts "route_eco: $cap_pins pins over their capacitance limit, listed in $cap_report"

# SETUP
# Each pass speeds up every logic cell on the worst paths of each failing endpoint by one
# flavour, while SLVT stays under the specification's 28% of cells with 1% to spare.
# Sign-off read 2.6 ps less than this stage on run pin-access-route's worst path, so the
# passes aim 5 ps above zero.
# Each endpoint gives its worst paths up to setup_paths, not only its worst one: on run
# replicated-selects' route, passes 4 to 8 left 15 endpoints at -11 ps while swapping 3
# to 6 cells each, since a swap on the worst path left a parallel one of nearly the same
# delay with RVT cells on it; with 16 paths and 20 passes a trial reached -4.0 ps, with
# every cell on the failing paths SLVT.
# The hold passes below aim 7 ps above the uncertainty, and so does the step that takes
# hold buffers off failing setup paths.
set hold_target_ps 7
set setup_passes 20
set setup_endpoints 1000
set setup_paths 16
set setup_target_ps 5
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count [expr {$setup_endpoints * $setup_paths}] \
    -endpoint_path_count $setup_paths -unique_paths_to_endpoint -slack_max $setup_target_ps]
  if {[llength $ends] == 0} break
  set endpoints {}
  foreach path_end $ends { dict set endpoints [get_full_name [$path_end pin]] 1 }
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
      swap_flavour $inst $master
      incr swaps
    }
  }
  puts "route_eco: setup pass $pass, [dict size $endpoints] failing endpoints ([llength $ends] paths), $swaps cells one flavour faster"
  report_wns
  if {$swaps == 0} break
}

# HOLD
# A cell on a failing hold path at FF is slowed by one flavour where the setup slack
# through it at SS keeps a guard. A scan link often holds only hold buffers, already
# RVT, so the launching register is slowed too where every path into and out of it
# keeps the guard (run route-balance left three scan links 1.48 ps short with nothing
# else to slow). Every cell is collected before the first swap, because a swapped
# register's timing arcs are built anew and the paths found before it then point at
# arcs that are gone (an assertion in the timing graph stopped a trial).
# The passes aim 7 ps above the uncertainty, 1 ps over the margin that the chip's flat
# timing needs (flow/hold.tcl).
set hold_passes 6
set hold_endpoints 1000
set setup_guard_ps 40
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max $hold_target_ps]
  if {[llength $ends] == 0} break
  set cells {}
  set registers {}
  foreach path_end $ends {
    foreach {inst pin} [data_path_cells $path_end] { lappend cells $inst $pin }
    set register [launch_register $path_end]
    if {$register ne ""} { lappend registers $register }
  }
  set swaps 0
  set done {}
  foreach {inst pin} $cells {
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    set master [swapped_master $inst -1]
    if {$master eq ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $setup_guard_ps} continue
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_count -1 }
    swap_flavour $inst $master
    incr swaps
  }
  foreach inst $registers {
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    set master [swapped_master $inst -1]
    if {$master eq ""} continue
    set slack [register_setup_slack_ps $inst]
    if {$slack eq "" || $slack < $setup_guard_ps} continue
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_count -1 }
    swap_flavour $inst $master
    incr swaps
  }
  puts "route_eco: hold pass $pass, [llength $ends] endpoints under $hold_target_ps ps, $swaps cells one flavour slower"
  report_wns
  if {$swaps == 0} break
}
# HOLD BUFFERS ON FAILING SETUP PATHS
# Hold repair buffers the stem of a path where one of its endpoints needed delay on the
# database of that stage, and later stages can leave the stem's hold slack far above
# the margin while setup through it fails (in run replicated-selects three hold buffers
# stood on the stem from force_ready to the 96 force_data registers, about 110 ps at SS,
# with 75 ps of hold slack at FF after them). A hold buffer on the worst path of a
# failing setup endpoint is taken out where the worst hold slack through its output,
# less its own delay and that of every buffer taken out before it, keeps the hold target
# and a guard for the new wire. Delays are read from the worst early arrivals, the
# corner that binds hold. route_eco_apply.tcl joins the buffer's loads to its input net
# and routes that net again.
set removal_guard_ps 10
set removal_endpoints 1000
set removed_delay_ps 0.0
set removals {}
proc early_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}
# The candidates are collected before any slack is read, since a hold search drops the
# setup paths found before it (a trial crashed in Path::vertex).
set candidates {}
set ends [find_timing_paths -path_delay max -group_path_count $removal_endpoints -endpoint_path_count 1 -slack_max 0]
foreach path_end $ends {
  set endpoint [get_full_name [$path_end pin]]
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} break
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $candidates $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    dict set candidates $name $endpoint
  }
}
dict for {name endpoint} $candidates {
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if {$output eq "" || $input eq ""} continue
  set hold_slack_ps [get_property $output slack_min]
  if {![string is double -strict $hold_slack_ps]} continue
  set arrival_out [early_arrival_ps $output]
  set arrival_in [early_arrival_ps $input]
  if {$arrival_out eq "" || $arrival_in eq ""} continue
  set delay_ps [expr {$arrival_out - $arrival_in}]
  if {$hold_slack_ps - $delay_ps - $removed_delay_ps < $hold_target_ps + $removal_guard_ps} continue
  dict set removals $name $delay_ps
  set removed_delay_ps [expr {$removed_delay_ps + $delay_ps}]
  puts [format "route_eco: hold buffer %s on the setup path to %s comes out (%.1f ps early, hold slack %.1f ps)" \
    $name $endpoint $delay_ps $hold_slack_ps]
}
set removal_file [open $build_dir/5_3_eco_removals.txt w]
foreach name [dict keys $removals] { puts $removal_file $name }
close $removal_file
puts [format "route_eco: %d hold buffers on failing setup paths come out, %.1f ps of early delay in all" \
  [dict size $removals] $removed_delay_ps]

lassign [count_cells] cell_count slvt_count
puts [format "route_eco: SLVT %.1f%% of %d cells" [expr {100.0 * $slvt_count / $cell_count}] $cell_count]

# The hold misses that the swaps leave take buffers in route_eco_apply.tcl.
set hold_ends [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max 0]
set hold_short [find_timing_paths -path_delay min -group_path_count $hold_endpoints -endpoint_path_count 1 -slack_max $hold_target_ps]
puts "route_eco: [llength $hold_ends] hold endpoints left for buffers, [llength $hold_short] under $hold_target_ps ps"

# SWAP LIST
set swap_file [open $build_dir/5_3_eco_swaps.txt w]
foreach swap $flavour_swaps { puts $swap_file $swap }
close $swap_file
puts "route_eco: [llength $flavour_swaps] flavour swaps written"
