source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corner [lindex $corners 0]
set model $view_dir/gse_[string tolower $corner].lib
file delete $model
set ::clock_tree_built 1
read_spef -corner $corner $view_dir/gse_[string tolower $corner].spef

# CONSTRAINTS
# write_timing_model counts the input ports' driving cell into every arc, which would
# make the block's hold at the top look better than flat timing finds it. The model is
# therefore written from the functional constraints without their set_driving_cell.
set model_sdc $view_dir/work/gse_func_model.sdc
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
# One corner a session, because with several loaded the fast model takes the slow
# clock-to-output.
write_timing_model -scene $corner -library_name gse_[string tolower $corner] -cell_name gse $model
