# Corrupts one bit of macro 9 in the pass run, whose expected report has
# every macro passing.
# Run: pass
# Plusargs: +sram_fault=9 +sram_fault_addr=64 +sram_fault_bit=0
# Expected: BIST NETLIST FAIL: word 9 is 5340 (macro 9 fail, address 64), expected 5200 (macro 9 pass, address 0)
cat
