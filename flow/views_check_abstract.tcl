source flow/config.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$view_dir/gse.lef"}]
set lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$view_dir/gse_$corner.lib"}]
set failures {}

# PORT LIST
# {name {direction signal layers}} for every port of the database, from the abstract's run
set list [open $view_dir/work/gse_ports.txt]
lassign [gets $list] - die_width die_height
set ports {}
while {[gets $list line] >= 0} { dict set ports [lindex $line 0] [lrange $line 1 end] }
close $list
set signals [dict keys [dict filter $ports script {name info} { expr {[lindex $info 1] ni {POWER GROUND}} }]]
set supplies [dict keys [dict filter $ports script {name info} { expr {[lindex $info 1] in {POWER GROUND}} }]]

# ABSTRACT
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster gse]
if {$master eq "NULL"} { error "views: $lef has no macro gse" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
if {![$master isBlock]} { lappend failures "the abstract's class is [$master getType], not BLOCK" }
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend failures "the abstract is $width x $height um, the die $die_width x $die_height um"
}
set missing {}
set wrong {}
foreach name [dict keys $ports] {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { lappend missing $name; continue }
  lassign [dict get $ports $name] direction signal
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $signal} {
    lappend wrong "$name [$mterm getIoType] [$mterm getSigType]"
  }
}
if {[llength $missing]} { lappend failures "[llength $missing] ports missing from the abstract: [lrange $missing 0 9]" }
if {[llength $wrong]} { lappend failures "[llength $wrong] pins of the abstract differ in direction or use: [lrange $wrong 0 4]" }
set extra [lmap mterm [$master getMTerms] { expr {[dict exists $ports [$mterm getName]] ? [continue] : [$mterm getName]} }]
if {[llength $extra]} { lappend failures "the abstract has pins that the block lacks: [lrange $extra 0 9]" }

# SUPPLY PINS
foreach name $supplies {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} continue
  set shapes 0
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] { if {[[$box getTechLayer] getName] eq "M9"} { incr shapes } }
  }
  if {!$shapes} { lappend failures "supply pin $name has no shape on M9" }
  puts "views: abstract supply pin $name [$mterm getSigType], $shapes shapes on M9"
}
if {![llength $supplies]} { lappend failures "the block has no supply port" }
set blocked {}
foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
puts "views: abstract [format %.3f $width] x [format %.3f $height] um, [llength [$master getMTerms]] pins, obstructions on [lsort -unique $blocked]"
proc stop_on {failures what} {
  if {![llength $failures]} return
  foreach failure $failures { puts "views: FAIL $failure" }
  error "views: $what is not true of the block"
}
stop_on $failures "the abstract $lef"

# TIMING MODEL
read_liberty $lib
set cell [sta::find_liberty_cell gse]
if {$cell eq "NULL"} { error "views: $lib has no cell gse" }
set missing [lmap name $signals { expr {[$cell find_liberty_port $name] eq "NULL" ? $name : [continue]} }]
if {[llength $missing]} { lappend failures "[llength $missing] ports missing from the timing model: [lrange $missing 0 9]" }
stop_on $failures "the timing model $lib"

# SMALL TOP
# A top that instantiates the block with each signal port on a port of its own, as an
# integrating design would read the two views.
set buses {}
foreach name $signals {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max([dict get $buses $base], $index) : $index}]
  } else {
    dict set buses $name -1
  }
}
set top $view_dir/work/gse_top.v
set file [open $top w]
puts $file "module gse_top ([join [dict keys $buses] {, }]);"
dict for {base msb} $buses {
  set direction [string tolower [lindex [dict get $ports [expr {$msb < 0 ? $base : "$base\[$msb\]"}]] 0]]
  puts $file "  $direction [expr {$msb < 0 ? {} : "\[$msb:0\] "}]$base;"
}
puts $file "  gse u_gse ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design gse_top

# PATHS THROUGH THE MODEL
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk hclk}]]
set_output_delay 0 -clock clk [all_outputs]
set timed_inputs 0
set untimed_inputs {}
foreach name $signals {
  if {[lindex [dict get $ports $name] 0] ne "INPUT" || $name in {clk hclk}} continue
  if {[llength [find_timing_paths -to [get_pins u_gse/$name] -path_delay max]]} { incr timed_inputs } else { lappend untimed_inputs $name }
}
set untimed_outputs {}
set timed_outputs 0
foreach name $signals {
  if {[lindex [dict get $ports $name] 0] ne "OUTPUT"} continue
  if {[llength [find_timing_paths -to [get_ports $name] -path_delay max]]} { incr timed_outputs } else { lappend untimed_outputs $name }
}
puts "views: model at $corner, $timed_inputs inputs with a check, [llength $untimed_inputs] without: $untimed_inputs"
puts "views: model at $corner, $timed_outputs outputs with a clock-to-output arc, [llength $untimed_outputs] without"
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
if {[llength $untimed_outputs]} { error "views: outputs without a clock-to-output arc in the model at $corner: [lrange $untimed_outputs 0 9]" }
if {!$timed_inputs} { error "views: no input of the model at $corner has a timing check" }
puts "views: abstract and timing model at $corner read and linked"
