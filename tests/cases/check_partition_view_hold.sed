# Expected: FAIL FF hold vin_de rise
# Expected: CHECK FAIL partition_view
# The fast view's rising hold requirement at vin_de drops to 0 ps, far
# below what the routed partition needs.
/pin("vin_de")/,/timing_type : setup_rising/ {
  /rise_constraint/,/values/ s/values("[^"]*")/values("0.00000")/
}
