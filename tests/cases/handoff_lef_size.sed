# Expected: LEF SIZE gives
# Expected: HANDOFF READBACK FAIL
# File: output_channel/output_channel.lef
# The abstract claims one row (0.27 um) more height than the layout has.
s/^\( *SIZE [0-9.]*\) BY 133\.92 ;/\1 BY 134.19 ;/
