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
set counts {}
set lists {unannotated {} partly {}}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set list partly
  } elseif {[info exists list] && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend lists $list $driver
    continue
  } else {
    continue
  }
  lappend counts $count
}
if {[llength $counts] != 2} { error "views: report_parasitic_annotation gave no count" }
# A driver without a net or without a load (an input that nothing reads, the output of
# a dummy load of the clock tree) has no wire and is dropped from the lists.
set port_names {}
foreach port [get_ports *] { dict set port_names [get_full_name $port] 1 }
proc loaded {names} {
  global port_names
  set found {}
  foreach name $names {
    if {[dict exists $port_names $name]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend found $name
  }
  return $found
}
# The counts stand, less the unloaded drivers found in the lists.
lassign $counts unannotated partly
foreach list {unannotated partly} {
  set names [dict get $lists $list]
  set kept [loaded $names]
  set $list [expr {[set $list] - [llength $names] + [llength $kept]}]
  lappend examples {*}[lrange $kept 0 4]
}
puts "views: $spef, $unannotated loaded drivers unannotated, $partly partly annotated"
if {$unannotated + $partly} {
  error "views: $spef leaves $unannotated drivers unannotated and $partly partly annotated, such as [lrange $examples 0 4]"
}

# CONSTRAINTS
# Each mode's view is written at SS, where it must time the netlist as the constraints
# it came from timed the database. In shift the kit's clock gate, held open, passes no
# rising edge in OpenSTA, so the gated registers are unclocked there with either.
if {$mode ne ""} {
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
}
