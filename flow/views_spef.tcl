source flow/load.tcl
read_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corner [lindex $corners 0]
set spef $view_dir/gse_[string tolower $corner].spef
file delete $spef

# EXTRACTION
# The RC settings and rules are the finish stage's. The kit's rules hold one RC model,
# so the SS and FF files carry the same parasitics, each from its own extraction.
set ::clock_tree_built 1
load_constraints
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} { error "views: the extraction of $::env(VIEW_DB) wrote no SPEF" }
