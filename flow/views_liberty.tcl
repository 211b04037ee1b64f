source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)

# With several corners loaded, the fast model takes the slow clock-to-output, so the
# session must hold exactly the corner that it writes.
if {[llength $corners] != 1} { error "views: the timing model needs one corner a session, CORNERS is $corners" }
set corner [lindex $corners 0]
set model $view_dir/gse_[string tolower $corner].lib
file delete $model
set ::clock_tree_built 1
read_spef -corner $corner $view_dir/gse_[string tolower $corner].spef

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps),
# so a top would read the block's hold better than flat timing finds it. The model is
# written from the functional constraints without their set_driving_cell, in a file
# for each corner, since make may write both models at once.
set model_sdc $view_dir/work/gse_func_model_[string tolower $corner].sdc
set source [open constraints/gse_func.sdc]
set text [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$dropped != 1} { error "views: expected one set_driving_cell in constraints/gse_func.sdc, found $dropped" }
file mkdir $view_dir/work
set sink [open $model_sdc w]
puts -nonewline $sink $text
close $sink
read_sdc $model_sdc

puts "views: $corner setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# TIMING MODEL
write_timing_model -scene $corner -library_name gse_[string tolower $corner] -cell_name gse $model
