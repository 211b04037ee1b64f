source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner [lindex $corners 0]
file delete $view_dir/gse_$mode.sdc $view_dir/work/gse_${mode}_timing.txt
set ::clock_tree_built 1
read_spef -corner $corner $view_dir/gse_[string tolower $corner].spef

# CONSTRAINTS
# The port budgets are resolved against this layout's mean clock arrival, so the view
# names its reference registers and needs no helper script.
read_sdc constraints/gse_$mode.sdc
set slack [format "%.1f %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set setup [string trim [sta::redirect_string_begin; check_setup; sta::redirect_string_end]]
puts "views: $mode at $corner, setup and hold slack $slack ps"
puts $setup
write_sdc -no_timestamp $view_dir/gse_$mode.sdc

# The read-back check must find the same slack and the same check_setup warnings with
# the view.
file mkdir $view_dir/work
set file [open $view_dir/work/gse_${mode}_timing.txt w]
puts $file $slack
puts $file $setup
close $file
