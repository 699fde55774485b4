# Expected: port 'vout_parity' not found
# Expected: HANDOFF READBACK FAIL
# File: output_channel/sdc/func.sdc
# An output delay on a port that the partition does not have
$a set_output_delay -clock pix_clk 100 [get_ports vout_parity]
