# The functional constraints with the select held by case analysis at the
# partition pins, as before it was registered there.
# Expected: u_channel0/mbist_en reaches 0 endpoints, its pin register alone planned
# Expected: CHECK FAIL select_timing FF
source [file join [file dirname [info script]] .. .. constraints splitter_core func.sdc]
set_case_analysis 0 [get_pins u_channel*/mbist_en]
