set pix_period 841.7

# CASE ANALYSIS
# Scan test is off: clock gates follow their enables and the SRAMs are used.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is left free. Its pin register drives the collars, so a
# case value on the port would stop at that register, and every path of the
# select, its change included, is timed as one register to the next.

source [file join [file dirname [info script]] clocks.sdc]

# SCAN PORTS
# The scan ports keep their budgets here too. The scan input pins of the
# stitched flops keep their setup arcs with scan_en low, so a false path
# from scan_in would leave the first flop of each chain unconstrained.
