set corner $::env(SELECT_CORNER)
set name "select_timing $corner"
set top_netlist $::env(TOP_NETLIST)
set channel_netlist $::env(CHANNEL_NETLIST)
set top_spef [expr { [info exists ::env(TOP_SPEF_$corner)] ? $::env(TOP_SPEF_$corner) : "" }]
set channel_spef [expr { [info exists ::env(CHANNEL_SPEF_$corner)] ? $::env(CHANNEL_SPEF_$corner) : "" }]
set sdc_file $::env(SELECT_SDC)
set platform [file join $::env(FLOW_HOME) platforms asap7]

proc finish { ok } {
  global name
  if { $ok } {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name"
  exit 1
}

proc fail { message } {
  puts "ERROR $message"
  finish 0
}

foreach file [concat $top_netlist $channel_netlist $sdc_file $top_spef $channel_spef] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
if { ($top_spef == "") != ($channel_spef == "") } {
  fail "parasitics given for one level only (top '$top_spef', partition '$channel_spef')"
}

# Setup is judged at the slow corner and hold at the fast one.
switch -- $corner {
  SS { set check setup; set delay max }
  FF { set check hold; set delay min }
  default { fail "corner '$corner' is neither SS nor FF" }
}

# LIBRARIES
set tag $corner
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single ${tag} library for $group $flavor under $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}
# The SRAM has only a typical view, which serves both corners.
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  if { [catch { read_liberty $library } message] } {
    fail "reading $library: $message"
  }
}

# NETLISTS
foreach netlist [list $channel_netlist $top_netlist] {
  if { [catch { read_verilog $netlist } message] } {
    fail "reading $netlist: $message"
  }
}
if { [catch { link_design splitter_core } message] } {
  fail "linking splitter_core: $message"
}
set channels [lsort -dictionary [lmap cell [get_cells -filter "ref_name == output_channel"] { get_full_name $cell }]]
if { [llength $channels] != 8 } {
  fail "[llength $channels] instances of output_channel linked, 8 planned"
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if { [llength $srams] != 32 } {
  fail "[llength $srams] SRAMs linked, 32 planned"
}
puts "linked splitter_core: $top_netlist, with $channel_netlist for [join $channels {, }]"

# PARASITICS
if { $top_spef != "" } {
  if { [catch { read_spef $top_spef } message] } {
    fail "reading $top_spef: $message"
  }
  foreach channel $channels {
    if { [catch { read_spef -path $channel $channel_spef } message] } {
      fail "reading $channel_spef for $channel: $message"
    }
  }
  puts "parasitics $top_spef, and $channel_spef for each partition"
} else {
  puts "no parasitics (placed netlists): the figures below are an estimate"
}

# CONSTRAINTS
# The SDC measures the mean clock arrival when it is read, so the
# parasitics come first. The SRAM's own 10% derate of the partition's SDC
# is added here.
set ::clock_tree_built [expr { $top_spef != "" }]
if { [catch { read_sdc $sdc_file } message] } {
  fail "reading $sdc_file: $message"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
puts "constraints $sdc_file, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# SELECT REGISTERS
# Found from the netlist: whatever launches the nets at the partitions'
# mbist_en pins.
set select_pins [get_pins u_channel*/mbist_en]
if { [llength $select_pins] != 8 } {
  fail "[llength $select_pins] partition mbist_en pins found, 8 planned"
}
set select_registers {}
set launch_pins {}
foreach pin [get_fanin -to $select_pins -flat -startpoints_only] {
  if { [sta::Pin_is_top_level_port $pin] || ![get_property $pin is_register_clock] } {
    fail "the select at the partition pins comes from [get_full_name $pin], not from a register"
  }
  lappend launch_pins [get_full_name $pin]
  lappend select_registers [sta::Pin_instance $pin]
}
if { [llength $select_registers] == 0 } {
  fail "no register drives the partitions' mbist_en pins"
}
puts "select registers: [join [lmap cell $select_registers { get_full_name $cell }] {, }]"

# PARTITION SELECT REGISTERS
# Each partition registers the select at its pin, and that register alone
# drives the collars and the change detector.
set select_outputs {}
set partition_registers {}
foreach channel $channels {
  set loads [get_fanout -from [get_pins $channel/mbist_en] -flat -endpoints_only]
  if { [llength $loads] != 1 } {
    fail "$channel/mbist_en reaches [llength $loads] endpoints, its pin register alone planned"
  }
  set register [sta::Pin_instance [lindex $loads 0]]
  set clocked 0
  foreach pin [get_pins -of_objects $register] {
    if { [get_property $pin is_register_clock] } {
      set clocked 1
    }
  }
  if { !$clocked } {
    fail "$channel/mbist_en ends at [get_full_name [lindex $loads 0]], not at a register"
  }
  lappend partition_registers $register
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    lappend select_outputs $pin
  }
}
puts "partition select registers: [join [lmap cell $partition_registers { get_full_name $cell }] {, }]"

# SLACK
# One path per endpoint, from the broadcast registers to the pin registers
# and from the pin registers on. No exception applies to any of them, so
# setup must be checked at edge 1 and hold at edge 0, where the capture edge
# is read from each path's required time.
proc judge { label paths } {
  global check corner ok
  if { [llength $paths] == 0 } {
    puts "FAIL $check $corner $label: no constrained path"
    set ok 0
    return {}
  }
  set timed {}
  set worst_slack ""
  set failing 0
  set edges {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set period [[get_property $path endpoint_clock] period]
    set edge [expr { round(([$path data_required_time] - [$path target_clk_delay]) / $period) }]
    dict set timed $endpoint $edge
    dict incr edges $edge
    if { $worst_slack == "" || $slack < $worst_slack } {
      set worst_slack $slack
      set worst_endpoint $endpoint
    }
    if { $slack < 0.0 } {
      incr failing
    }
  }
  set pass [expr { $worst_slack >= 0.0 }]
  puts [format "%s %s %s %s: worst slack %.1f ps over %d endpoints, %d failing (%s)" \
          [expr { $pass ? "PASS" : "FAIL" }] $check $corner $label $worst_slack [llength $paths] $failing $worst_endpoint]
  if { !$pass } {
    set ok 0
  }
  set expected [expr { $check == "setup" ? 1 : 0 }]
  if { [dict keys $edges] != [list $expected] } {
    puts "FAIL $check $corner $label: checked at edges [lsort -integer [dict keys $edges]], not at edge $expected alone, so an exception reaches the select"
    set ok 0
  }
  return $timed
}

set ok 1
set top_paths [find_timing_paths -path_delay $delay -from $select_registers -through $select_pins \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [judge "to the partition pin registers" $top_paths]
set inner_paths [find_timing_paths -path_delay $delay -from $partition_registers \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict merge $timed [judge "from the partition pin registers" $inner_paths]]

# ENDPOINTS PER PARTITION
# Every register or gate input that the select reaches must be timed.
set reached {}
foreach pin [get_fanout -from [concat $select_pins $select_outputs] -flat -endpoints_only] {
  set endpoint [get_full_name $pin]
  if { ![regexp {^(u_channel[0-9]+)/} $endpoint -> channel] } {
    set channel top
  }
  dict lappend reached $channel $endpoint
}
foreach channel [concat $channels top] {
  set endpoints [expr { [dict exists $reached $channel] ? [dict get $reached $channel] : {} }]
  if { $channel == "top" && [llength $endpoints] == 0 } {
    continue
  }
  set untimed {}
  foreach endpoint $endpoints {
    if { ![dict exists $timed $endpoint] } {
      lappend untimed $endpoint
    }
  }
  set count [expr { [llength $endpoints] - [llength $untimed] }]
  set line "$channel: [llength $endpoints] endpoints reached, $count timed"
  if { $count == 0 } {
    puts "FAIL $line: no path reaches this partition"
    set ok 0
  } elseif { [llength $untimed] > 0 } {
    puts "FAIL $line: untimed [join [lrange $untimed 0 4] {, }]"
    set ok 0
  } else {
    puts "PASS $line"
  }
}

# SLEW
# Every pin of the nets from the select registers to the collar, SRAM and
# clock gate inputs, against its own limit as the timer takes it from the
# library and the SDC.
set tree_pins {}
foreach pin [concat [get_fanin -to $select_pins -flat] [get_fanout -from [concat $select_pins $select_outputs] -flat]] {
  if { [sta::Pin_is_hierarchical $pin] || [get_full_name $pin] in $launch_pins } {
    continue
  }
  dict set tree_pins [get_full_name $pin] $pin
}
set tree_nets {}
foreach pin [dict values $tree_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" } {
    dict set tree_nets [get_full_name $net] $net
  }
}
set checked {}
set over {}
set worst_slew_slack ""
dict for {net_name net} $tree_nets {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 1000000
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack] } {
      dict set checked $pin 1
      if { $slack < 0.0 } {
        lappend over [format "%s %.1f ps" $pin $slew]
      }
      if { $worst_slew_slack == "" || $slack < $worst_slew_slack } {
        set worst_slew_slack $slack
        set worst_slew [list $pin $slew $limit]
      }
    } elseif { ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line] } {
      fail "unparsed line in the slew report of $net_name: '$line'"
    }
  }
}
set unchecked {}
foreach pin_name [dict keys $tree_pins] {
  if { ![dict exists $checked $pin_name] } {
    lappend unchecked $pin_name
  }
}
if { [llength $unchecked] > 0 } {
  puts "FAIL slew $corner: [llength $unchecked] pins of the select tree have no slew check ([join [lrange $unchecked 0 4] {, }])"
  set ok 0
}
if { $worst_slew_slack == "" } {
  puts "FAIL slew $corner: no slew checked on the select tree"
  finish 0
}
lassign $worst_slew pin slew limit
set pass [expr { [llength $over] == 0 }]
puts [format "%s slew %s: worst %.1f ps against a limit of %.1f ps at %s, %d pins over, %d pins on %d nets" \
        [expr { $pass ? "PASS" : "FAIL" }] $corner $slew $limit $pin [llength $over] [dict size $checked] [dict size $tree_nets]]
if { !$pass } {
  puts "FAIL slew $corner over the limit: [join [lrange $over 0 9] {, }]"
  set ok 0
}
finish $ok
