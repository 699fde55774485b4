set pix_period 841.7
set bus_period 1000

# CASE ANALYSIS
# Scan test is off: clock gates follow their enables and the SRAMs are used.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is left free. Each partition registers it at its pin,
# so its change is timed as one register to the next.

source [file join [file dirname [info script]] clocks.sdc]

# SCAN PORTS
# The scan ports carry data only at the tester's 100 MHz clock, and are
# timed against it in shift and capture. Here scan_en is held low, so no
# scan input is captured and nothing observes a scan output, and the pixel
# budgets of clocks.sdc have no requirement behind them. They are replaced
# by a bound of one tester period with no hold check. A false path would
# leave the first flop of each chain without a check, since the SI pins of
# the stitched flops keep their setup arcs with scan_en low.
# One tester period from every scan input
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# No hold check, since no scan input is captured with scan_en low
set_false_path -hold -from [get_ports scan_in*]
# One tester period to every scan output
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check, since nothing observes a scan output with scan_en low
set_false_path -hold -to [get_ports scan_out*]

# BIST RESULTS
# The collars' results stay still from the last settle cycles of a BIST run
# to the end of its report, and the controller uses the registers that
# sample them only then (assertion in the BIST controller). The paths from
# the partitions' result pins to those registers therefore get two periods
# for setup. Hold keeps its single-cycle check.
# Two periods of setup from the partitions' BIST results
set_multicycle_path 2 -setup -through [get_pins u_channel*/mbist_result_*]
# Hold at the same edge as the single-cycle check
set_multicycle_path 1 -hold -through [get_pins u_channel*/mbist_result_*]

# CLOCK CROSSINGS
# No functional data crosses between pix_clk and bus_clk. The top's scan
# chains do, from pix_clk flops through their lockup latches into bus_clk
# flops, on which they end, and are timed in shift and capture, where both
# ports carry the tester's clock. Here scan_en is low, so those paths carry
# no data, and like the scan ports they get a bound of one tester period
# and no hold check. They exist only once the chains are stitched in the
# layout, so a netlist from before stitching gets neither exception.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    # Scan paths only, bounded to one tester period
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks bus_clk]
    # Scan paths only, hold checked in shift
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks bus_clk]
}
