# Both clock ports carry the tester's 100 MHz shift clock. The two clocks
# have the same waveform and are timed together.
set pix_period 10000
set bus_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The BIST select stays with the video path, whose SRAMs are disabled in
# test mode. Its change is timed flat in the select analysis of select.sdc.
set_case_analysis 0 [get_pins u_channel*/mbist_en]

source [file join [file dirname [info script]] clocks.sdc]
