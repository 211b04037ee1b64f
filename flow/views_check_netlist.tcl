source flow/config.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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
# Every driven net must carry the extracted parasitics. A net that the SPEF misses or
# only partly covers is timed on pin capacitance alone.
read_spef $spef
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: report_parasitic_annotation gave no count"
}
if {$unannotated + $partial} {
  error "views: $spef leaves $unannotated drivers unannotated and $partial partly annotated"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $view_dir/gse_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk hclk}} { error "views: gse_$mode.sdc defines the clocks $clocks, not clk and hclk" }
set setup [sta::redirect_string_begin; check_setup -verbose; sta::redirect_string_end]
puts $setup
if {[string trim $setup] ne ""} { error "views: check_setup finds fault with gse_$mode.sdc" }
puts "views: $mode at $corner setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
