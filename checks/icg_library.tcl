proc icg_library { source target } {
  set in [open "|gzip -dcf $source"]
  set lines [split [read $in] "\n"]
  if { [catch { close $in } message] } {
    fail "reading $source: $message"
  }
  set out [open $target w]
  set cell ""
  set pin ""
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    }
    if { [llength $group] == 0 && [string match ICG* $cell] && $pin eq "GCLK" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { [llength $group] > 0 } {
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        if { [regexp {\n\s*when\s*:} [join $group "\n"]] } {
          incr dropped
        } else {
          puts $out [join $group "\n"]
        }
        set group {}
      }
      continue
    }
    puts $out $line
  }
  close $out
  return $dropped
}
