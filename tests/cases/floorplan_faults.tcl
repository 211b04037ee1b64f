source flow/config.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# BANK 2 TURNED TO R0
set bank [$block findInst {g_bank\[2\].u_port.u_sram.u_macro}]
set before [$bank getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
set after [$bank getBBox]
$bank setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$bank setPlacementStatus LOCKED

# HALO PIN ON THE WEST EDGE
set pin [lindex [[$block findBTerm {halo_rx_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y [expr {round(0.2 * $micron)}] [expr {$y + round(0.024 * $micron)}]

# BUFFER IN THE KEEP-OUT OF BANK 0
set bank_box [[$block findInst {g_bank\[0\].u_port.u_sram.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setLocation [expr {[$bank_box xMax] + 100}] [$bank_box yMin]
    break
  }
}

# VALUE TABLE ACROSS THE MIDDLE BAND
set table [$block findInst {u_value_table.u_macro}]
set south [[$block findInst {g_bank\[0\].u_port.u_sram.u_macro}] getBBox]
set north [[$block findInst {g_bank\[4\].u_port.u_sram.u_macro}] getBBox]
set middle [expr {([$south yMax] + [$north yMin]) / 2}]
set table_box [$table getBBox]
$table setPlacementStatus PLACED
$table setLocation [$table_box xMin] [expr {$middle - [$table_box getDY] / 2}]
$table setPlacementStatus LOCKED

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_faults.odb
