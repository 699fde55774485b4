# The tester's 100 MHz shift clock
set pix_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The BIST select is left free, as in the functional modes.

source [file join [file dirname [info script]] clocks.sdc]
