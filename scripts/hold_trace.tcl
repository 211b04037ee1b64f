# usage: CORNERS=SS|TT|FF TRACE_ODB=... TRACE_SPEF=FILE|global-route TRACE_OUT=FILE openroad -exit scripts/hold_trace.tcl
# Writes the hold slack of every endpoint under TRACE_LIMIT_PS (12 by default) at one
# corner, with its startpoint, data arrival and required time, whether its two
# registers lie behind different clock gates, and their clock arrivals, so that the
# same endpoints can be followed from stage to stage.
source flow/load.tcl
source flow/clock.tcl
read_db $::env(TRACE_ODB)
set ::clock_tree_built 1
load_constraints
set mode [expr {[info exists ::env(TRACE_MODE)] ? $::env(TRACE_MODE) : "func"}]
if {$mode eq "shift"} { read_sdc constraints/gse_shift.sdc }

# rst_n is timed for hold as in shift (flow/hold.tcl).
unset_path_exceptions -hold -from [get_ports rst_n]

set spef $::env(TRACE_SPEF)
if {$spef eq "global-route"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 20 -allow_congestion
  estimate_parasitics -global_routing
} else {
  foreach corner $corners { read_spef -corner $corner $spef }
}

set limit_ps [expr {[info exists ::env(TRACE_LIMIT_PS)] ? $::env(TRACE_LIMIT_PS) : 12}]
set corner [lindex $corners 0]
set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
set cells 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {^(eco_)?hold[0-9_]+$} [$inst getName]]} { incr hold_buffers }
}

set out [open $::env(TRACE_OUT) w]
puts $out [format "# %s %s %s: cells %d, hold buffers %d, setup %.2f ps, hold %.2f ps" \
  $::env(TRACE_ODB) $corner $mode $cells $hold_buffers $setup $hold]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit_ps]
foreach path_end $ends {
  set pins [[$path_end path] pins]
  # The path runs back from the endpoint through the clock network to the clock port,
  # so the launching register is the first register on the way back.
  set launch ""
  foreach pin [lrange $pins 1 end] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} break
    if {[[[$term getInst] getMaster] isSequential]} {
      set launch [$term getInst]
      break
    }
  }
  set start [expr {$launch eq "" ? "port" : [$launch getName]}]
  set end [get_full_name [$path_end pin]]
  set gates {}
  set arrivals {}
  set capture [[sta::sta_to_db_pin [$path_end pin]] getInst]
  foreach inst [list $launch $capture] {
    if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} {
      lappend gates port
      lappend arrivals 0.0
      continue
    }
    lappend gates [register_gate $inst]
    lappend arrivals [clock_arrival_ps [$inst getName]/CLK min]
  }
  set crossing [expr {[lindex $gates 0] ne [lindex $gates 1]}]
  puts $out [format "%s %.2f %s %.2f %.2f %d %.2f %.2f" $end [expr {[$path_end slack] * 1e12}] $start \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] $crossing {*}$arrivals]
}
close $out
puts [format "hold_trace: %s %s, %d endpoints under %s ps, setup %.2f ps, hold %.2f ps, %d cells, %d hold buffers" \
  $corner $mode [llength $ends] $limit_ps $setup $hold $cells $hold_buffers]
