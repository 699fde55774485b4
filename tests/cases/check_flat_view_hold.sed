# Expected: FAIL views func FF hold
# Expected: CHECK FAIL flat_timing
# The fast view's hold requirement at vin_de drops to 0 ps on both edges,
# so the top's timing through the view reads more hold slack there than
# flat timing does.
/pin("vin_de")/,/timing_type : setup_rising/ {
  /_constraint/,/values/ s/values("[^"]*")/values("0.00000")/
}
