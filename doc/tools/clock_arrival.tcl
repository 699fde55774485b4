set corner $::env(ARRIVAL_CORNER)
set netlist $::env(ARRIVAL_NETLIST)
set spef $::env(ARRIVAL_SPEF)
set partition_liberty $::env(ARRIVAL_PARTITION_LIB)
set sdc_file $::env(ARRIVAL_SDC)
set output $::env(ARRIVAL_OUT)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set partition_clock_pin pix_clk
set started [clock seconds]

proc stop { message } {
  global corner
  puts "ERROR clock_arrival $corner: $message"
  exit 1
}

foreach file [list $netlist $spef $partition_liberty $sdc_file] {
  if { ![file readable $file] } {
    stop "$file not found"
  }
}
if { $corner ni {SS TT FF} } {
  stop "corner '$corner' is none of SS, TT and FF"
}

# LIBRARIES
set kit_libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      stop "no single $corner library for $group $flavor under $platform/lib/NLDM"
    }
    lappend kit_libraries {*}$found
  }
}
foreach library [concat $kit_libraries [list $partition_liberty]] {
  if { [catch { read_liberty $library } message] } {
    stop "reading $library: $message"
  }
}

# Libraries are told apart by the file that they came from. The partition's
# view holds one cell, and its instances are the partitions.
set kit_library_names {}
set partition_library ""
foreach library [get_libs *] {
  set file [get_property $library filename]
  if { $file in $kit_libraries } {
    lappend kit_library_names [get_name $library]
  } elseif { $file == $partition_liberty } {
    set partition_library [get_name $library]
  }
}
if { $partition_library == "" } {
  stop "no library read from $partition_liberty"
}
set partition_cells [get_lib_cells $partition_library/*]
if { [llength $partition_cells] != 1 } {
  stop "$partition_liberty holds [llength $partition_cells] cells, one expected"
}
set partition_cell [get_name [lindex $partition_cells 0]]

# NETLIST
if { [catch { read_verilog $netlist } message] } {
  stop "reading $netlist: $message"
}
if { [catch { link_design splitter_core } message] } {
  stop "linking splitter_core: $message"
}
set unresolved {}
foreach instance [get_cells *] {
  if { [get_lib_cells -quiet -of_objects $instance] == "" } {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if { [llength $unresolved] > 0 } {
  stop "[llength $unresolved] instances have no Liberty cell, first [lindex $unresolved 0]"
}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_cell"] { get_full_name $cell }]]
if { [llength $partitions] == 0 } {
  stop "no instance of $partition_cell in $netlist"
}

# Every cell that is not the kit's (the partitions, and any SRAM) is left
# out of the top's register means.
set foreign_cells {}
foreach instance [get_cells *] {
  set library [get_name [get_property [get_lib_cells -of_objects $instance] library]]
  if { $library ni $kit_library_names } {
    set name [get_property $instance ref_name]
    if { $name ni $foreign_cells } {
      lappend foreign_cells $name
    }
  }
}
puts "linked splitter_core: [llength $partitions] instances of $partition_cell; left out of the register means: $foreign_cells"

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean arrival for its port budgets when it is read,
# so the parasitics come first.
if { [catch { read_spef $spef } message] } {
  stop "reading $spef: $message"
}
set ::clock_tree_built 1
if { [catch { read_sdc $sdc_file } message] } {
  stop "reading $sdc_file: $message"
}
if { [info commands ::clock_arrival::latencies] == "" } {
  stop "$sdc_file did not load the sign-off's clock arrival helper"
}
foreach clock {pix_clk bus_clk} {
  if { [get_clocks -quiet $clock] == "" || ![get_property [get_clocks $clock] is_propagated] } {
    stop "$sdc_file gives no propagated clock $clock"
  }
}
puts "read $spef and $sdc_file in [expr { [clock seconds] - $started }] s"

# PARTITION CLOCK PINS
# Late and early arrival of the rising pix_clk edge, from the clock port.
# The arrivals are read from the search, which a slack query runs first.
worst_slack -max
set pin_rows {}
foreach partition $partitions {
  set pin [get_pins -quiet $partition/$partition_clock_pin]
  if { $pin == "" } {
    stop "$partition has no pin $partition_clock_pin"
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set arrival($side) ""
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key key_clock key_corner key_edge
      if { $key_clock == "pix_clk" && $key_edge == "rise" } {
        set arrival($side) [sta::time_sta_ui $seconds]
      }
    }
    if { $arrival($side) == "" } {
      stop "no rising pix_clk arrival ($side) at [get_full_name $pin]"
    }
  }
  lappend pin_rows [format "pin\t%s\t%.3f\t%.3f" [get_full_name $pin] $arrival(max) $arrival(min)]
}

# TOP REGISTERS
# The sign-off's definition of the mean arrival (midway between early and
# late at each register, then the mean), from the helper that the SDC
# sources. Clock gates are no sinks there.
set latencies [::clock_arrival::latencies $foreign_cells]
set register_rows {}
foreach clock {pix_clk bus_clk} {
  if { ![dict exists $latencies $clock] } {
    stop "$clock reaches none of the top's registers"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if { [dict size $corners] != 1 } {
      stop "[get_full_name $pin] has [dict size $corners] analysis corners, one expected"
    }
    set sum [expr { $sum + [lindex [dict values $corners] 0] }]
    incr count
  }
  lappend register_rows [format "registers\t%s\t%d\t%.3f" $clock $count [sta::time_sta_ui [expr { $sum / $count }]]]
}

# RESULT
set stream [open $output w]
puts $stream "corner\t$corner"
puts $stream "partition_cell\t$partition_cell"
puts $stream [join $pin_rows "\n"]
puts $stream [join $register_rows "\n"]
puts $stream "complete"
close $stream
puts "wrote $output in [expr { [clock seconds] - $started }] s"
