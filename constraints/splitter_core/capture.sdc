# Both clock ports carry one capture pulse of the tester's 100 MHz clock
# after a shift. The two clocks have the same waveform and are timed
# together.
set pix_period 10000
set bus_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The patterns hold the BIST request and the BIST select low, so the SRAM
# bypass and the video path are what the pulse captures. The select is held
# at each partition's pin, the input of its pin register.
set_case_analysis 0 [get_ports mbist_en]
set_case_analysis 0 [get_pins u_channel*/mbist_en]

source [file join [file dirname [info script]] clocks.sdc]
