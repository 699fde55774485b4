# Swaps bits 0 and 1 of the first failing address of bank 2 where the top
# connects u_channel5, so the fault run's macro 22 reports 174 for 173.
# Run: fault
# Expected: BIST NETLIST FAIL: word 22 is 6dae (macro 22 fail, address 174), expected 6dad (macro 22 fail, address 173)
sed -e '/output_channel u_channel5 /,/;$/{s/bist_result_address\[176\]/SWAP/;s/bist_result_address\[177\]/bist_result_address[176]/;s/SWAP/bist_result_address[177]/}'
