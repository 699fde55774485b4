# Leaves the input of the cell that drives sts_data[0] unconnected, so the
# port is unknown from reset on.
# Run: pass
# Expected: BIST NETLIST FAIL: unknown bit on sts_valid or sts_data
awk '
  { lines[NR] = $0 }
  /\.Y\(sts_data\[0\]\)\);/ && lines[NR - 1] ~ /\(\.A\(/ && !done { target = NR - 1; done = 1 }
  END {
    if (!done) exit 1
    sub(/\(\.A\([^)]*\)/, "(.A(floating_status_input)", lines[target])
    for (i = 1; i <= NR; i++) print lines[i]
  }'
