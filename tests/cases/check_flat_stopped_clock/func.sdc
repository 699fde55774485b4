# The top's functional constraints with one partition's filter clock gate
# held at 0, so its registers get no clock edge and their inputs no check.
# Expected: unconstrained endpoints
# Expected: CHECK FAIL flat_timing func SS
source [file join [pwd] constraints/splitter_core/func.sdc]
set_case_analysis 0 [get_pins u_channel3/u_halfband/u_filter_gate/u_icg/CLK]
