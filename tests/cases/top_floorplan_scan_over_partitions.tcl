# Expected: FAIL  pin_sides
# Scan bits 4p+4 to 4p+7 stand on M7 at the north or south edge over
# partition p, as the top's pin script placed them up to release 1.0.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit] || $bit < 4 } {
    continue
  }
  set partition [expr { ($bit - 4) / 4 }]
  set box [[$block findInst u_channel$partition] getBBox]
  set x [expr { [ord::dbu_to_microns [$box xMin]] + 70.0 + 0.5 * ($bit % 4) + ($direction == "out" ? 2.0 : 0.0) }]
  set y [ord::dbu_to_microns [expr { $partition < 4 ? [$die yMax] : [$die yMin] }]]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list $x $y] -pin_size {0.032 0.256} \
    -force_to_die_boundary
}
