# PORT BUFFERS AT THE PINS
# Global placement leaves each port buffer next to the register that it
# serves, so the wire to the pin lay outside it. The timing views took that
# wire with no outside load, and flat timing read one output 4.0 ps slower
# than the top did through the slow view (run 20, mbist_result_addr[11] of
# u_channel7). Each port buffer is moved beside its pin here, so that the
# long wire is inside the view's arcs. Detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers [$iterm getInst]
  }
  if { [llength $buffers] != 1 } {
    continue
  }
  set buffer [lindex $buffers 0]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { max([$core xMin] + $inset, min([$core xMax] - $inset - [[$buffer getMaster] getWidth], $x)) }]
  set y [expr { max([$core yMin] + $inset, min([$core yMax] - $inset - [[$buffer getMaster] getHeight], $y)) }]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 939 "$moved port buffers moved beside their pins"
