source flow/config.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$view_dir/gse_$corner.spef"}]
suppress_msg 1212

# NETLIST
foreach vt {LVT RVT SLVT} {
  foreach lib [cell_libs $vt [string toupper $corner]] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_verilog $view_dir/gse.v
link_design gse
set instances [llength [get_cells *]]
puts "views: netlist linked, $instances instances, [llength [get_ports *]] ports"

# PARASITICS
# Every driver with a load must carry the extracted parasitics. A net that the SPEF
# misses or only partly covers is timed on pin capacitance alone. Inputs that nothing
# reads have no wire, so they have nothing to annotate.
read_spef $spef
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> \
      - unannotated partial partly]} {
  error "views: report_parasitic_annotation gave no count"
}
proc loaded {names} {
  set found {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -of_objects $driver]}]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend found $name }
  }
  return $found
}
set unannotated [loaded [string trim $unannotated]]
set partly [loaded [string trim $partly]]
puts "views: $spef, [llength $unannotated] loaded drivers unannotated, [llength $partly] partly annotated"
if {[llength $unannotated] + [llength $partly]} {
  error "views: $spef leaves [llength $unannotated] drivers unannotated and [llength $partly] partly annotated, such as [lrange [concat $unannotated $partly] 0 4]"
}

# CONSTRAINTS
# Each mode's view is written at SS, where it must time the netlist as the constraints
# it came from timed the database. In shift the kit's clock gate, held open, passes no
# rising edge in OpenSTA, so the gated registers are unclocked there with either.
if {$mode eq ""} return
set ::clock_tree_built 1
read_sdc $view_dir/gse_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk hclk}} { error "views: gse_$mode.sdc defines the clocks $clocks, not clk and hclk" }
set slack [format "%.1f %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set setup [string trim [sta::redirect_string_begin; check_setup; sta::redirect_string_end]]
puts "views: gse_$mode.sdc at $corner, setup and hold slack $slack ps"
puts $setup
set file [open $view_dir/work/gse_${mode}_timing.txt]
set written [gets $file]
set written_setup [string trim [read $file]]
close $file
foreach side {setup hold} view $slack source $written {
  if {abs($view - $source) > 1.0} {
    error "views: $side slack in $mode is $view ps with gse_$mode.sdc and $source ps with the constraints it was written from"
  }
}
if {$setup ne $written_setup} {
  error "views: check_setup in $mode differs between gse_$mode.sdc and the constraints it was written from"
}
