source flow/config.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# NO SPARE CELLS IN THE EAST STRIP
foreach inst [$block getInsts] {
  if {![string match spare_east_* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

file mkdir $build_dir/cases
write_db $build_dir/cases/spare_faults.odb
