# The tester's 100 MHz clock, one capture pulse after a shift
set pix_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The patterns hold the BIST select low, so the SRAM bypass and the video
# path are what the pulse captures.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] clocks.sdc]
