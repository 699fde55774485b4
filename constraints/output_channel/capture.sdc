# The tester's 100 MHz clock
set pix_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The patterns hold the BIST select low. The case stops at the pin
# register, a scan cell, so the collars are timed with either select value.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] clocks.sdc]

# SCAN ENABLE
# scan_en falls after the last shift and rises after the capture pulse, and
# is timed here from the pin to every scan flop's SE pin, with the budget of
# every other partition pin.
set_input_delay {*}$outside -max $outside_share [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
