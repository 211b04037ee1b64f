source flow/load.tcl
source flow/report.tcl

# START
# The ECO starts from the closed database and its extraction. A trial on an earlier
# stage gives ECO_SPEF as empty and times on the placement estimate, and one before the
# clock tree gives ECO_CLOCKS=ideal.
set start_odb [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/gse/6_final.odb"}]
set start_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/gse/6_final.spef"}]
set ::clock_tree_built [expr {!([info exists ::env(ECO_CLOCKS)] && $::env(ECO_CLOCKS) eq "ideal")}]
read_db $start_odb
load_constraints
# The resizer drops its estimate on the nets of a swapped cell and leaves them bare, so
# a trial's estimate is written out and read back like an extraction, which a swap keeps.
if {$start_spef ne ""} {
  foreach corner $corners { read_spef -corner $corner $start_spef }
} else {
  set estimate $build_dir/5_3_swap_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  foreach corner $corners { read_spef -corner $corner [file rootname $estimate]_$corner.spef }
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    puts "leakage: FAIL no parasitic annotation report"
    exit 1
  }
  return $count
}
set start_unannotated [unannotated_drivers]

# rst_n is timed for hold as in shift, where the tester drives it (flow/hold.tcl).
unset_path_exceptions -hold -from [get_ports rst_n]

proc report_slack {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "leakage: %s, %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Cells by flavour, counted as scripts/vt_mix.py counts them
proc vt_mix {} {
  set mix {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr mix $flavour }
  }
  return $mix
}

proc report_mix {label} {
  set mix [vt_mix]
  set cells [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
  puts [format "leakage: %s, %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $label $cells \
    [expr {100.0 * [dict get $mix L] / $cells}] [expr {100.0 * [dict get $mix R] / $cells}] \
    [expr {100.0 * [dict get $mix SL] / $cells}]]
  return [list $cells $mix]
}

report_slack "start"
report_mix "start"

# FOOTPRINTS
# A swap keeps the cell where it is. The kit's three flavours of a cell share size and
# pin shapes, and differ in the implant obstructions alone, which no route sees. Each
# pair is compared all the same, and the nets of a cell whose pins differ are listed
# for eco/route.tcl.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

set same_pins {}
proc pins_kept {from to} {
  global same_pins
  set key "[$from getName] [$to getName]"
  if {![dict exists $same_pins $key]} {
    dict set same_pins $key [expr {[master_shapes $from] eq [master_shapes $to]}]
    if {![dict get $same_pins $key]} { puts "leakage: $key differ in size or pins, their nets are listed" }
  }
  return [dict get $same_pins $key]
}

# CANDIDATES
# Every cell may go one flavour slower (SLVT to LVT, LVT to RVT), registers too: they
# hold most of the leakage, and an RVT flop's clock pin loads the tree about 3% less
# than the LVT one's. The clock network's cells, the synchronizers' flops (whose
# resolution time a higher threshold would lengthen), macros, physical cells and
# dont-touch cells keep their flavour.
set flavours {R L SL}
proc slower_master {inst} {
  global flavours
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} { return "" }
  set index [lsearch $flavours $flavour]
  if {$index == 0} { return "" }
  return [[ord::get_db] findMaster $base[lindex $flavours [expr {$index - 1}]]]
}

# Output pins by cell, and the cells that drive the clock network, whose nets the tree
# builder and flow/clock.tcl mark as clock nets
set outputs {}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} continue
  set name [[$term getInst] getName]
  dict lappend outputs $name $pin
  if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { dict set clock_cells $name 1 }
}
set synchronizer_flops {*meta_q* *sync_q*}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[dict exists $clock_cells $name]} continue
  if {[$master isSequential] && [lsearch -exact [lmap pattern $synchronizer_flops {string match $pattern $name}] 1] >= 0} continue
  if {[slower_master $inst] eq ""} continue
  lappend candidates $inst
}
puts "leakage: [llength $candidates] candidate cells, [dict size $clock_cells] clock-network cells kept"

# Worst setup slack through a cell's outputs, in ps. The pin property comes in the
# user's time unit.
proc cell_slack {inst} {
  global outputs
  set worst 1e6
  set name [$inst getName]
  if {![dict exists $outputs $name]} { return $worst }
  foreach pin [dict get $outputs $name] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# GUARD
# An endpoint must keep setup_guard_ps of setup slack after the swaps, or, where it had
# less to begin with, what it had within slack_tolerance_ps, and a met endpoint stays
# met. Extraction after the ECO sees the same wires, so the guard only covers the small
# change in input capacitance between flavours. Hold is held to the same rule with the
# 6 ps that the chip's flat timing needs (flow/hold.tcl).
set setup_guard_ps 10
set hold_guard_ps 6
set slack_tolerance_ps 1.0
set watch_count 100000

# Path ends under a limit, worst first, and the worst slack of each endpoint. The
# limit is given in the user's time unit, like the pin property above.
proc ends_under {delay limit_ps} {
  global watch_count
  find_timing_paths -path_delay $delay -group_path_count $watch_count -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$limit_ps * 1e-12}]]
}

proc endpoint_slacks {delay limit_ps} {
  set found {}
  foreach path_end [ends_under $delay $limit_ps] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
  }
  return $found
}

# Path ends under the limit that have lost slack since the start
proc guard_failures {delay limit_ps start} {
  global slack_tolerance_ps
  set failures {}
  foreach path_end [ends_under $delay $limit_ps] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $start $endpoint]} {
      set before [dict get $start $endpoint]
      if {$slack >= $before - $slack_tolerance_ps && ($slack >= 0 || $before < 0)} continue
    }
    lappend failures $path_end
  }
  return $failures
}

set start_setup [endpoint_slacks max $setup_guard_ps]
set start_hold [endpoint_slacks min $hold_guard_ps]
puts "leakage: [dict size $start_setup] endpoints start under the $setup_guard_ps ps setup guard,\
  [dict size $start_hold] under $hold_guard_ps ps of hold"

# Gives back this pass's swaps on failing paths, and holds those cells at their
# flavour from then on. A setup path takes back every cell on it. A path can also lose
# slack to its neighbours: a slower flavour has about 3.5% less input capacitance, which
# speeds up the cell that drives it, and a slower cell on a side input gives a slower
# edge, which the timer carries on as the worst slew at the shared output. A hold path,
# and a setup path that has no swapped cell of its own, also take back the cells that
# load its nets and those that drive its cells' other inputs. The registers on the
# clock nets of its launching and capturing registers go back too, since their clock
# pins set those nets' delay. Slews carry on from stage to stage, so where that is not
# enough either, this pass's cells in the whole fan-in of the endpoint go back.
proc path_insts {path_end reach} {
  set insts {}
  # The fan-in of a path from an input port holds the top instance, which has no
  # database instance and is skipped.
  if {$reach == 2} {
    foreach cell [get_fanin -to [$path_end pin] -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} { lappend insts $inst }
    }
  }
  foreach pin [[$path_end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    set inst [$term getInst]
    lappend insts $inst
    if {$reach == 0} continue
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$other isOutputSignal] || [$net getSigType] eq "CLOCK"} {
        foreach load [$net getITerms] { lappend insts [$load getInst] }
      } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend insts [$driver getInst] }
      }
    }
  }
  return $insts
}

# Every cell is collected before the first swap, since a swap may free the paths.
proc take_back {failures reach} {
  global pass held
  set insts {}
  foreach path_end $failures {
    foreach inst [path_insts $path_end $reach] { dict set insts [$inst getName] $inst }
  }
  set count 0
  dict for {name inst} $insts {
    if {![dict exists $pass $name] || [dict exists $held $name]} continue
    $inst swapMaster [dict get $pass $name]
    dict set held $name 1
    incr count
  }
  return $count
}

# SWAPS
# Each pass takes every candidate whose slack exceeds the pass's threshold one flavour
# slower. The thresholds fall slowly, so that few cells of one path go in the same pass.
set thresholds_ps {300 150 80 40 20}
set slew_limit_ps 320
set slew_margin_ps 20
set slew_rounds 3
set slew_report $report_dir/5_3_swap_slew.txt
set revert_rounds 10
set start_masters {}
set held {}
foreach threshold $thresholds_ps {
  # Slacks are all read before the first swap of the pass, because each swap would
  # have the next reading time the design again.
  set chosen {}
  foreach inst $candidates {
    if {[dict exists $held [$inst getName]] || [slower_master $inst] eq ""} continue
    if {[cell_slack $inst] >= $threshold} { lappend chosen $inst }
  }
  puts "leakage: pass at $threshold ps, [llength $chosen] cells chosen"
  set pass {}
  foreach inst $chosen {
    set name [$inst getName]
    dict set pass $name [$inst getMaster]
    if {![dict exists $start_masters $name]} { dict set start_masters $name [list $inst [$inst getMaster]] }
    $inst swapMaster [slower_master $inst]
  }

  # A slower driver gives a slower edge. In run route-balance the ECO without this
  # step left 222 pins over the 0.32 ns slew limit at SS, where the closed database had
  # none. A driver of this pass whose load pin comes within the margin of the limit
  # goes back, before the timing rounds, which only make cells faster.
  set_max_transition [expr {$slew_limit_ps - $slew_margin_ps}] [current_design]
  set slew_taken 0
  for {set round 1} {$round <= $slew_rounds} {incr round} {
    report_check_types -max_slew -violators > $slew_report
    set report [open $slew_report]
    set count 0
    foreach line [split [read $report] \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [$inst getName]
        if {![dict exists $pass $name] || [dict exists $held $name]} continue
        $inst swapMaster [dict get $pass $name]
        dict set held $name 1
        incr count
      }
    }
    close $report
    incr slew_taken $count
    if {$count == 0} break
  }
  set_max_transition $slew_limit_ps [current_design]
  puts "leakage: $slew_taken drivers taken back for slew"

  # Taking back a cell for hold can cost another path its setup, so both are
  # mended together until neither has a failing path. From the middle round on, a
  # failing endpoint takes back its whole fan-in at once: on the routed database of run
  # pin-access-route the pass at 20 ps still had 31 failing endpoints after ten rounds
  # of a few cells each. Whatever then still fails takes back the rest of the pass,
  # which leaves the timing of the pass before.
  set reverted 0
  for {set round 1} {$round <= $revert_rounds} {incr round} {
    set count 0
    set lost {}
    foreach {delay guard start reach} [list max $setup_guard_ps $start_setup 0 min $hold_guard_ps $start_hold 1] {
      set failures [guard_failures $delay $guard $start]
      if {[llength $failures] == 0} continue
      lappend lost "[llength $failures] [dict get {max setup min hold} $delay]"
      if {$round > $revert_rounds / 2} { set reach 2 }
      set taken 0
      for {set level $reach} {$level <= 2 && $taken == 0} {incr level} { set taken [take_back $failures $level] }
      incr count $taken
    }
    if {[llength $lost] == 0} break
    puts "leakage: endpoints that lost slack: [join $lost {, }]; $count cells taken back"
    incr reverted $count
    if {$count == 0} break
  }
  if {[llength [guard_failures max $setup_guard_ps $start_setup]] + [llength [guard_failures min $hold_guard_ps $start_hold]]} {
    set count 0
    dict for {name master} $pass {
      if {[dict exists $held $name]} continue
      [lindex [dict get $start_masters $name] 0] swapMaster $master
      dict set held $name 1
      incr count
    }
    puts "leakage: the pass at $threshold ps still fails, its other $count cells taken back"
    incr reverted $count
  }
  foreach {delay guard start} [list max $setup_guard_ps $start_setup min $hold_guard_ps $start_hold] {
    set failures [guard_failures $delay $guard $start]
    if {[llength $failures] > 0} {
      set worst [lindex $failures 0]
      puts [format "leakage: FAIL %d endpoints lost %s slack under %d ps in the pass at %d ps, the worst %s at %.1f ps" \
        [llength $failures] [dict get {max setup min hold} $delay] $guard $threshold [get_full_name [$worst pin]] \
        [expr {[$worst slack] * 1e12}]]
      exit 1
    }
  }
  puts [format "leakage: pass at %d ps, %d cells one flavour slower, %d taken back" $threshold [dict size $pass] $reverted]
  report_slack "after the pass at $threshold ps"
}

# REROUTE LIST
set swapped 0
set reroute {}
dict for {name entry} $start_masters {
  lassign $entry inst start
  if {[$inst getMaster] eq $start} continue
  incr swapped
  if {[pins_kept $start [$inst getMaster]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
  }
}
set file [open $build_dir/5_3_swap_nets.txt w]
foreach net [dict keys $reroute] { puts $file $net }
close $file
puts "leakage: $swapped cells swapped, [dict size $held] taken back, [dict size $reroute] nets of changed pins"

# FINAL CHECKS
# The Vt mix is judged as the specification states it.
report_slack "end"
if {[unannotated_drivers] > $start_unannotated} {
  puts "leakage: FAIL nets lost their parasitics in the swaps ([unannotated_drivers] drivers bare, $start_unannotated at the start)"
  exit 1
}
report_check_types -max_slew -violators > $slew_report
set slew_misses [llength [lsearch -all [split [read [set report [open $slew_report]]] \n] *VIOLATED*]]
close $report
puts "leakage: $slew_misses pins over the slew limit at the end"
lassign [report_mix "end"] cells mix
set slvt_limit_pct 28
set rvt_floor_pct 32
if {100.0 * [dict get $mix SL] / $cells > $slvt_limit_pct} {
  puts "leakage: FAIL SLVT over $slvt_limit_pct% of cells"
  exit 1
}
if {100.0 * [dict get $mix R] / $cells < $rvt_floor_pct} {
  puts "leakage: FAIL RVT under $rvt_floor_pct% of cells"
  exit 1
}

write_db $build_dir/5_3_swap.odb
write_verilog $build_dir/5_3_swap.v
report_stage 5_3_swap
