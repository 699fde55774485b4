# The top's functional constraints with 800 ps outside on one output port.
# Expected: FAIL setup func SS, to outputs
# Expected: CHECK FAIL flat_timing func SS
source [file join [pwd] constraints/splitter_core/func.sdc]
set_output_delay {*}$pixel_side -max 800 [get_ports tx0_valid]
