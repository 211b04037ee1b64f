source flow/load.tcl
source flow/report.tcl
load_stage 5_3_eco
set ::clock_tree_built 1
load_constraints

# FILL
# Decaps go first so that the remaining gaps take plain fillers. Each flavour brings
# its own, because the filler must match the implant of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners { read_spef -corner $corner $build_dir/6_final.spef }
report_stage 6_final
