# Standard-cell regions of the floorplan, found from the placed banks, as a dict of
# name and box in database units. The channel between banks 2k and 2k+1 is channel_k.
proc cell_regions {} {
  global bank_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { error "bank index not found in [$inst getName]" }
    dict set banks $index [$inst getBBox]
  }
  if {[dict size $banks] != 8} { error "found [dict size $banks] banks, expected 8" }

  set field_left [[dict get $banks 0] xMin]
  set field_right [[dict get $banks 0] xMax]
  dict for {index box} $banks {
    set field_left [expr {min($field_left, [$box xMin])}]
    set field_right [expr {max($field_right, [$box xMax])}]
  }
  set south_bottom [[dict get $banks 0] yMin]
  set south_top [[dict get $banks 0] yMax]
  set north_bottom [[dict get $banks 4] yMin]
  set north_top [[dict get $banks 4] yMax]

  set regions [dict create \
    west [list [$core xMin] [$core yMin] $field_left [$core yMax]] \
    middle [list $field_left $south_top $field_right $north_bottom] \
    east [list $field_right [$core yMin] [$core xMax] [$core yMax]] \
    north [list $field_left $north_top $field_right [$core yMax]] \
    south [list $field_left [$core yMin] $field_right $south_bottom]]
  for {set channel 0} {$channel < 4} {incr channel} {
    set left [dict get $banks [expr {2 * $channel}]]
    set right [dict get $banks [expr {2 * $channel + 1}]]
    dict set regions channel_$channel [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
  return $regions
}

# The region that holds a point, or an empty string
proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return ""
}
