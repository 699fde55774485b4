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
# The scan ports keep their budgets here too. The scan input pins of the
# stitched flops keep their setup arcs with scan_en low, so a false path
# from scan_in would leave the first flop of each chain unconstrained.

# CLOCK CROSSINGS
# No functional data crosses between pix_clk and bus_clk. The top's scan
# chains do, from pix_clk flops through their lockup latches into bus_clk
# flops, on which they end, and are timed in shift, where both ports carry
# the tester's clock. Here those paths get a bound of one pixel period and
# no hold check. They exist only once the chains are stitched in the
# layout, so a netlist from before stitching gets neither exception.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    # Scan paths only, bounded to one period of the launching clock
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks bus_clk]
    # Scan paths only, hold checked in shift
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks bus_clk]
}
