# Both clock ports carry the tester's 100 MHz clock. The two clocks have the
# same waveform and are timed together.
set pix_period 10000
set bus_period 10000

# CASE ANALYSIS
# Scan test is on: clock gates are open and the SRAMs are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The patterns hold the BIST request low. The BIST select registers are
# scan cells, and the patterns hold them low as well, which no case value
# can state, so paths from them are timed with either value.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] clocks.sdc]

# SCAN ENABLE
# scan_en falls after the last shift and rises after the capture pulse, and
# is timed here from the pin to every scan flop's SE pin, with 30% of the
# tester period outside, as the scan ports.
set_input_delay {*}$pixel_side -max [expr {0.30 * $pix_period}] [get_ports scan_en]
set_input_delay {*}$pixel_side -min 0 [get_ports scan_en]
