# PARTITION BUDGETS
# Repair after global routing reads the partitions' output budgets, as the
# tree stage's did.
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
annotate_partition_budgets
