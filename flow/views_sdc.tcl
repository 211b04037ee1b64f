source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_spef -corner $corner $view_dir/gse_[string tolower $corner].spef

# CONSTRAINTS
# The port budgets are resolved against this layout's mean clock arrival, so the view
# names its reference registers and needs no helper script.
read_sdc constraints/gse_$mode.sdc
puts "views: $mode at $corner setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_sdc -no_timestamp $view_dir/gse_$mode.sdc
