# Expected: FAIL layout SS:
# Expected: SPEF names match no net or instance
# Expected: CHECK FAIL partition_view
# The first name of the SPEF's name map is renamed, so that net's
# parasitics find no net in the partition's netlist.
/^\*NAME_MAP/,/^$/ {
  /^\*1 / s/$/_renamed/
}
