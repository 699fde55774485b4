# The functional constraints with the old 16-cycle exception on the select,
# which the registered select no longer needs.
# Expected: FAIL setup SS to the partition pin registers: checked at edges 16
# Expected: CHECK FAIL select_timing SS
source [file join [file dirname [info script]] .. .. constraints splitter_core func.sdc]
set_multicycle_path 16 -setup -from [get_cells u_broadcast/part_mbist_en*] -through [get_pins u_channel*/mbist_en]
set_multicycle_path 15 -hold -from [get_cells u_broadcast/part_mbist_en*] -through [get_pins u_channel*/mbist_en]
