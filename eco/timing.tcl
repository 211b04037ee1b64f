source flow/load.tcl

# One mode's sign-off constraints on a database, at SS and FF. The functional mode
# holds scan_en at 0 here, as sign-off does, where the flow leaves it free.
set design $::env(TIMING_ODB)
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set mode $::env(TIMING_MODE)
set ::clock_tree_built [expr {!([info exists ::env(ECO_CLOCKS)] && $::env(ECO_CLOCKS) eq "ideal")}]
read_db $design

# PARASITICS
# Extracted where the database has them, else estimated as the flow estimates them
if {$spef ne ""} {
  foreach corner $corners { read_spef -corner $corner $spef }
} else {
  source $platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  lassign [dict get $signal_wire_rc horizontal] h_resistance h_capacitance
  lassign [dict get $signal_wire_rc vertical] v_resistance v_capacitance
  set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
read_sdc constraints/gse_$mode.sdc

# SLACK
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts [format "timing %s %s %s: worst %.1f ps, total %.1f ps, %d endpoints under 0" $mode $corner $label \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] [llength $ends]]
  }
}
