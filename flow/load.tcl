source flow/config.tcl
file mkdir $build_dir $report_dir
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
# global_connect warns once for every spare cell, which is dont-touch from the
# floorplan on, where its supply pins were connected.
suppress_message ODB 383

# LIBRARIES
# SS and FF are loaded together so that repair sees setup at SS and hold at FF. A
# report that must not mix corners loads one alone (CORNERS).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] { read_liberty -corner $corner $lib }
  }
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design gse
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

# The flow leaves the scan enable free, so that shift paths are repaired too. The port
# budgets take as reference the register nearest the mean clock arrival, which is only
# right with the tree's wires, so a built tree's parasitics are estimated before the
# constraints are read.
proc load_constraints {} {
  global platform_dir layer_rc signal_wire_rc clock_wire_layer
  set ::gse_scan_free 1
  source $platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  lassign [dict get $signal_wire_rc horizontal] h_resistance h_capacitance
  lassign [dict get $signal_wire_rc vertical] v_resistance v_capacitance
  set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { estimate_parasitics -placement }
  read_sdc constraints/gse_func.sdc
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
