set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views [file join $::env(READBACK_DIR) $level]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set session "$level $corner $mode"
set ok 1

proc finish {} {
  global ok session
  puts [expr { $ok ? "SESSION PASS $session" : "SESSION FAIL $session" }]
  exit [expr { !$ok }]
}

proc fail { message } {
  global ok
  set ok 0
  puts "FAIL $message"
}

# Runs one step with sta's messages caught. Every message that names an
# object that was not found fails the step, because such a name is dropped
# with a warning only.
proc step { label script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set output [sta::redirect_string_end]
  set messages {}
  foreach line [split [string trimright $output] "\n"] {
    if { [regexp {^(Warning|Error) (\d+)} $line -> kind id] } {
      dict lappend messages "$kind $id" $line
    }
    if { [regexp -nocase {not found} $line] } {
      fail "$label: $line"
    }
  }
  dict for {id lines} $messages {
    puts "  [llength $lines] x [lindex $lines 0]"
  }
  if { $failed } {
    fail "$label: $message"
    finish
  }
  return $output
}

proc need { file } {
  if { ![file exists $file] } {
    fail "$file not found"
    finish
  }
  return $file
}

# LIBRARIES
# The kit's libraries at this corner, with the SRAM's only (typical) view.
# At the top the partition is the hand-off Liberty of the same corner.
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single $corner library for $group $flavor under $platform/lib/NLDM"
      finish
    }
    lappend libraries {*}$found
  }
}
lappend libraries [need $platform/lib/NLDM/fakeram_256x128.lib]
set partition_liberty [need [file join $::env(READBACK_DIR) output_channel output_channel_$corner.lib]]
if { $level == "splitter_core" } {
  lappend libraries $partition_liberty
}
foreach library $libraries {
  step "reading $library" { read_liberty $library }
}
if { $level == "splitter_core" } {
  puts "READ $partition_liberty as the partition's timing view"
}

# NETLIST
set netlist [need $views/$level.v]
step "reading $netlist" { read_verilog $netlist }
step "linking $level" { link_design $level }
if { $level == "splitter_core" } {
  set blocks [get_cells -filter "ref_name == output_channel"]
  if { [llength $blocks] != 8 } {
    fail "[llength $blocks] instances of output_channel in $netlist, 8 planned"
  }
  if { [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]] > 0 } {
    fail "$netlist holds the partition's own cells, so output_channel is not the Liberty view"
  }
} else {
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
  if { [llength $srams] != 4 } {
    fail "[llength $srams] SRAMs in $netlist, 4 planned"
  }
}
puts "READ $netlist, linked $level with [llength [get_cells -hierarchical *]] instances and [llength [get_ports *]] ports"

# PARTITION PINS
# The partition's Liberty view must offer the ports of its netlist bit for
# bit, or the top links it otherwise than the layout. write_timing_model
# lists the supplies VDD and VSS as plain inputs, and they are the only
# pins that the netlist may lack.
if { $level == "output_channel" } {
  step "reading $partition_liberty" { read_liberty $partition_liberty }
  set view_cell [get_lib_cells -quiet */output_channel]
  if { [llength $view_cell] != 1 } {
    fail "$partition_liberty has [llength $view_cell] cells output_channel, 1 expected"
    finish
  }
  set view_names [lmap pin [get_lib_pins -of_objects $view_cell] { get_name $pin }]
  set buses {}
  foreach name $view_names {
    if { [regexp {^(.+)\[\d+\]$} $name -> bus] } {
      dict set buses $bus 1
    }
  }
  set view_bits [lmap name $view_names { expr { [dict exists $buses $name] ? [continue] : $name } }]
  set port_bits [lmap port [get_ports *] { get_name $port }]
  set missing [lsort [lmap name $port_bits { expr { $name in $view_bits ? [continue] : $name } }]]
  set extra [lsort [lmap name $view_bits { expr { $name in $port_bits ? [continue] : $name } }]]
  if { [llength $missing] > 0 } {
    fail "[llength $missing] netlist ports missing from $partition_liberty: [lrange $missing 0 9]"
  }
  if { $extra != {VDD VSS} } {
    fail "pins of $partition_liberty not in the netlist: [lrange $extra 0 9]"
  }
  puts "READ $partition_liberty, [llength $port_bits] port bits as in the netlist, and $extra"
}

# PARASITICS
# A driver that report_parasitic_annotation lists is an unannotated net,
# unless its pin has no net at all (the clock tree's dummy loads leave
# their outputs open).
set spef [need $views/${level}_$corner.spef]
step "reading $spef" { read_spef $spef }
set annotation [step "annotation of $spef" { report_parasitic_annotation -report_unannotated }]
set counts {}
set open_pins 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
    dict set counts $kind $count
  } elseif { [regexp {^\s+(\S+)} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 && [$pin net] == "NULL" } {
      incr open_pins
    } else {
      lappend unannotated $name
    }
  }
}
if { [dict size $counts] != 2 } {
  fail "report_parasitic_annotation printed no driver counts for $spef"
}
if { [llength $unannotated] > 0 } {
  fail "$spef has no parasitics for [llength $unannotated] of its driven nets, first [lrange $unannotated 0 4]"
}
puts "READ $spef: [dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}]\
  partly annotated drivers, of which $open_pins are outputs without a net"

# CONSTRAINTS
# The budgets are measured from the propagated clock when the SDC is read,
# so it comes after the parasitics. A wrapper around source lists the files
# that the SDC sources.
set sdc [need $views/sdc/$mode.sdc]
set ::clock_tree_built 1
set ::sourced {}
rename ::source ::readback_source
proc ::source { args } {
  lappend ::sourced [lindex $args end]
  uplevel 1 [list ::readback_source {*}$args]
}
step "reading $sdc" { read_sdc $sdc }
rename ::source {}
rename ::readback_source ::source
puts "READ $sdc with clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
foreach file $::sourced {
  puts "READ $file, sourced by $sdc"
}

# TIMING
foreach {check delay} {setup max hold min} {
  set report [step "report_checks $check" { report_checks -path_delay $delay -format end -group_path_count 1 }]
  puts [string trimright [regsub -all -line {^Warning .*\n} $report ""]]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    fail "report_checks $check in $mode at $corner found no constrained path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "TIMED %s %s %s: worst slack %.1f ps at %s (not judged here)" $check $mode $corner \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
finish
