source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir/work
file delete $view_dir/gse.lef $view_dir/gse.v $view_dir/work/gse_ports.txt
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline. Signals fill M2 to
# M7 and the supply mesh M8 and M9, so the top has no track to cross the block on, and a
# full obstruction keeps the abstract small.
write_abstract_lef -bloat_occupied_layers $view_dir/gse.lef

# NETLIST
# The netlist has no supply pins and leaves out the physical-only cells (taps, fillers,
# decaps), which have no Liberty view, so that a timer links it with the cell libraries
# alone.
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical $name] < 0 && [get_lib_cells -quiet */$name] eq ""} { lappend physical $name }
}
puts "views: [llength $physical] physical-only masters left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $view_dir/gse.v

# PORT LIST
# The read-back check compares the views with this list of the database's ports. The
# log gives each bus's edge, layer and span for the integration notes.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set ports [open $view_dir/work/gse_ports.txt w]
puts $ports [format "die %.3f %.3f" $die_width $die_height]
set edges {}
foreach port [$block getBTerms] {
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      if {$x < 1} { set edge west; set along $y } elseif {$x > $die_width - 1} { set edge east; set along $y } \
        elseif {$y < 1} { set edge south; set along $x } else { set edge north; set along $x }
      regsub {\[\d+\]$} [$port getName] {} bus
      dict lappend edges "$bus $edge [[$box getTechLayer] getName]" $along
    }
  }
  puts $ports [list [$port getName] [$port getIoType] [$port getSigType] [lsort -unique $layers]]
}
close $ports
puts "views: [llength [$block getBTerms]] ports, die $die_width x $die_height um"
dict for {group places} $edges {
  set places [lsort -real $places]
  puts [format "views: pins %s, %d from %.3f to %.3f um" $group [llength $places] [lindex $places 0] [lindex $places end]]
}
