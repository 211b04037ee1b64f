source flow/config.tcl
set_thread_count $threads

# With two corners defined in one session, OpenSTA 26Q2 gives zero power at the second
# one, so each corner is reported in a session of its own.
set design $::env(LEAKAGE_DESIGN)
set corner $::env(LEAKAGE_CORNER)
if {[info exists ::env(LEAKAGE_LIB_DIR)]} { set lib_dir $::env(LEAKAGE_LIB_DIR) }

proc fail {message} {
  puts "leakage: FAIL $message"
  exit 1
}

# CORNERS
# The kit's NLDM Liberty at TT is 0.7 V and 25 C, at SS 0.63 V and 100 C, at FF
# 0.77 V and 0 C. A file is used only if its own nominal conditions say so.
set conditions {TT {25 0.7} SS {100 0.63} FF {0 0.77}}
if {![dict exists $conditions $corner]} { fail "unknown corner $corner (TT, SS or FF)" }
lassign [dict get $conditions $corner] temperature voltage

proc liberty_conditions {path} {
  set file [open $path]
  if {[string match *.gz $path]} { zlib push gunzip $file }
  set found {}
  while {[gets $file line] >= 0 && [llength $found] < 4} {
    if {[regexp {^\s*nom_(temperature|voltage)\s*:\s*([-0-9.]+)} $line -> key value]} {
      lappend found $key $value
    }
  }
  close $file
  return $found
}

# LIBRARIES
# Standard cells only. The fakerams have one view (0.7 V, 25 C) with a fixed leakage
# from the memory generator, which no corner moves and no Vt swap touches, so they are
# linked for the netlist and left out of the sums.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach lib [cell_libs $vt $corner] {
    if {![file readable $lib]} { fail "missing Liberty for $corner: $lib" }
    set found [liberty_conditions $lib]
    if {![dict exists $found temperature] || ![dict exists $found voltage]} {
      fail "no nominal conditions in $lib"
    }
    if {[dict get $found temperature] != $temperature || [dict get $found voltage] != $voltage} {
      fail "$lib is at [dict get $found temperature] C, [dict get $found voltage] V, not $corner ($temperature C, $voltage V)"
    }
    lappend libs $lib
  }
}
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
foreach lib $macro_libs { read_liberty -corner $corner $lib }

# DESIGN
if {![file readable $design]} { fail "cannot read $design" }
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_verilog $design
  link_design gse
}

# STATE PROBABILITIES
# The kit gives leakage by input state. Every pin is set to a probability of 0.5, so
# that the figure depends on the cells alone and not on the logic around them. Left
# to propagate, the SRAM outputs have no function and no activity, and the cells that
# they drive read as zero (1,056 in the synthesized netlist of commit 2056ae5).
# OpenSTA takes an activity only against a clock.
create_clock -name clk -period $clock_period_ps [get_ports clk]
set_power_activity -global -activity 0.1 -duty 0.5

# SUMS
set scene [sta::find_scene $corner]
set flavours {L LVT R RVT SL SLVT}
foreach name {LVT RVT SLVT} {
  set count($name) 0
  set power($name) 0.0
}
set sequential 0.0
set macros 0
set physical 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { fail "[$inst getName] is a $name, not a kit cell" }
  if {[$cell liberty_cell] eq "NULL"} { fail "[$inst getName] ($name) has no Liberty cell at $corner" }
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  if {![string is double -strict $leakage] || $leakage != $leakage || $leakage <= 0.0} {
    fail "[$inst getName] ($name) has leakage $leakage at $corner"
  }
  set vt [dict get $flavours $flavour]
  incr count($vt)
  set power($vt) [expr {$power($vt) + $leakage}]
  if {[$master isSequential]} { set sequential [expr {$sequential + $leakage}] }
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$cells == 0} { fail "no standard cells in $design" }

# REPORT
set total [expr {$power(LVT) + $power(RVT) + $power(SLVT)}]
puts [format "leakage %s (%g C, %g V): %s" $corner $temperature $voltage $design]
puts [format "  %-12s %8s %7s %12s %7s" flavour cells share "leakage uW" share]
foreach vt {LVT RVT SLVT} {
  puts [format "  %-12s %8d %6.1f%% %12.2f %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}] \
    [expr {$power($vt) * 1e6}] [expr {100.0 * $power($vt) / $total}]]
}
puts [format "  %-12s %8d %7s %12.2f" "all" $cells "" [expr {$total * 1e6}]]
puts [format "  sequential cells %.2f uW, %d macros and %d physical cells left out" \
  [expr {$sequential * 1e6}] $macros $physical]
puts [format "leakage_uW %s %.2f" $corner [expr {$total * 1e6}]]
