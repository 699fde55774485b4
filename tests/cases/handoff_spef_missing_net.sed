# Expected: output_channel_SS.spef has no parasitics for 1 of its driven nets
# Expected: HANDOFF READBACK FAIL
# File: output_channel/output_channel_SS.spef
# One driven net (_099_, a flop's output) loses its parasitics.
/^\*D_NET \*100 /,/^\*END$/d
