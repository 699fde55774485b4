# Expected: FAIL  pin_span
# fb_in_valid moves north on the west edge, beside partition 0.
set block [ord::get_db_block]
set die [$block getDieArea]
set box [[$block findInst u_channel0] getBBox]
place_pin -pin_name fb_in_valid -layer M6 -location [list [ord::dbu_to_microns [$die xMin]] \
  [expr { [ord::dbu_to_microns [$box yMin]] + 5.0 }]] -pin_size {0.192 0.032} -force_to_die_boundary
