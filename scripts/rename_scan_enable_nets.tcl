# usage: IN_ODB=... OUT_ODB=... openroad -exit scripts/rename_scan_enable_nets.tcl
# Gives the scan enable tree's nets of a database built before commit 436e345 the names
# that flow/scan.tcl now gives them, so that its netlist can be read. Nothing else moves.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^scan_en_(leaf|branch)_([0-9]+)$} [$net getName] -> kind index]} {
    $net rename "scan_en_${kind}_net_$index"
    incr renamed
  }
}
if {$renamed == 0} { error "rename: no scan enable net found" }
puts "rename: $renamed nets"
write_db $::env(OUT_ODB)
