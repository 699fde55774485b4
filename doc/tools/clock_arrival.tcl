set corner $::env(ARRIVAL_CORNER)
set database $::env(ARRIVAL_DB)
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

foreach file [list $database $spef $partition_liberty $sdc_file] {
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

# The partition's view holds one cell, and its instances are the
# partitions.
set partition_library ""
foreach library [get_libs *] {
  if { [get_property $library filename] == $partition_liberty } {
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

# LAYOUT
# The top's final database, with the partitions as blocks, as the sign-off
# reads it, so that the helper's mean leaves the blocks out.
if { [catch { read_db $database } message] } {
  stop "reading $database: $message"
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
  stop "no instance of $partition_cell in $database"
}
set blocks {}
foreach instance [[ord::get_db_block] getInsts] {
  if { [[$instance getMaster] isBlock] } {
    lappend blocks [$instance getName]
  }
}
puts "linked splitter_core: [llength $partitions] instances of $partition_cell, [llength $blocks] blocks left out of the register means"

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
if { [info commands mean_clock_arrival] == "" } {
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
# The sign-off's mean arrival (midway between early and late at each
# register, then the mean over the top's own registers), from the public
# procedure of the helper that the SDC sources. The count is of the clock
# pins of the top's own registers.
set register_rows {}
foreach clock {pix_clk bus_clk} {
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # openroad's pins have no instance property; the method serves
    if { [get_name [$pin instance]] ni $blocks } {
      incr count
    }
  }
  if { $count == 0 } {
    stop "$clock reaches none of the top's registers"
  }
  if { [catch { mean_clock_arrival $clock } mean] } {
    stop "mean_clock_arrival $clock: $mean"
  }
  lappend register_rows [format "registers\t%s\t%d\t%.3f" $clock $count $mean]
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
