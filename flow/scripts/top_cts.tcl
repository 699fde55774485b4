# CLOCK BALANCE
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# PORT BUDGETS
# The SDC's port budgets count from the mean clock arrival at the top's
# own registers, which exists only once the tree is built. The SDC is read
# again here, so that repair sees the budgets that sign-off applies.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# After the tree, hold is repaired to TOP_CTS_HOLD_MARGIN. Global routing
# repairs to HOLD_SLACK_MARGIN, and the routed top's ECO to its own margin
# with extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_CTS_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
