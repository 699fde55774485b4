set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "top_views $mode $corner"
set platform [file join $::env(FLOW_HOME) platforms asap7]

proc finish { ok } {
  global name
  puts "CHECK [expr { $ok ? "PASS" : "FAIL" }] $name"
  exit [expr { $ok ? 0 : 1 }]
}

proc fail { message } {
  puts "ERROR $message"
  finish 0
}

set view $::env(VIEW_$corner)
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $view [file join $::env(FLAT_SDC_DIR) $mode.sdc]] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# LIBRARIES
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single $corner library for $group $flavor"
    }
    read_liberty $found
  }
}
read_liberty $view

# DESIGN
# The top as its sign-off times it: its own netlist and parasitics, with
# the partitions as their timing views.
read_verilog $::env(TOP_NETLIST)
if { [catch { link_design splitter_core } message] } {
  fail "linking splitter_core: $message"
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
if { [catch { read_sdc [file join $::env(FLAT_SDC_DIR) $mode.sdc] } message] } {
  fail "reading the $mode SDC: $message"
}
puts "linked splitter_core with the view $view, parasitics $::env(TOP_SPEF)"

# BOUNDARY PINS
set out [open $::env(FLAT_PINS) w]
set count 0
foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == output_channel"] { get_full_name $cell }]] {
  foreach pin [get_pins $cell/*] {
    # The views list the supply pins VDD and VSS as inputs without arcs.
    if { [get_property $pin direction] ni {input output} || [get_name $pin] in {VDD VSS} } {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      lappend values [expr { [string is double -strict $value] && abs($value) < 1e6 ? $value : "" }]
    }
    puts $out [format "%s\t%s\t%s" [get_full_name $pin] {*}$values]
    incr count
  }
}
close $out
if { $count == 0 } {
  fail "no partition pin found"
}
puts "$count partition pins written"
finish 1
