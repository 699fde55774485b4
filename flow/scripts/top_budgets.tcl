# PARTITION BUDGETS
# Repair reads each partition's output budgets in place of its view's
# clock-to-output arcs. The views are faster than the budgets, and at FF
# the tree clocks the top's registers 30 to 100 ps after the partitions'
# reference registers, so a top repaired against the views alone met flat
# timing but missed the budgets (run 20: hold -31.3 ps at mbist_result,
# setup -16.4 ps at scan_out). Each output arc becomes the latency of the
# partition's reference register, early for min, and late plus the
# partition's share of the period for max. The references come from the
# routed partition, one file a corner beside its views.
#
# Inputs keep their views' checks. A check arc counts from the early clock
# at the pin for setup and the late one for hold, where the budgets count
# from the late and the early reference, so a budget put into the check
# arc would be stricter than the budget by the derate of the whole tree to
# the pin (scan_in -67.6 ps against a budget that the flat check finds met,
# in a trial on run 20). check-partition-budgets judges the inputs.
proc read_partition_budget { file } {
  if { ![file exists $file] } {
    utl::error FLW 986 "partition budget file $file not found"
  }
  set budget {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [string match "#*" $line] } {
      continue
    } elseif { [regexp {^(\w+)\s+(\S+)$} $line -> key value] } {
      dict set budget $key $value
    } elseif { [string trim $line] != "" } {
      utl::error FLW 985 "unparsed line in $file: '$line'"
    }
  }
  close $stream
  return $budget
}

proc require_keys { budget file keys } {
  foreach key $keys {
    if { ![dict exists $budget $key] } {
      utl::error FLW 984 "$file gives no $key"
    }
  }
}

# THE REFERENCE BEHIND THE PIN DRIVER
# The budget file's latencies count from the partition's clock pin driven
# by an ideal ramp, and the view lumps the partition's clock wire into the
# pin's capacitance, so the pin driver beside each partition clock pin
# reads slower into the view than into the real wire. On run 22 the flow
# therefore put the reference of u_channel2 4.4 ps later at SS than flat
# timing did (3.4 ps in the driver, 2.2 ps in the partition's root buffer
# behind a slower edge, less 1.3 ps of wire). The driver file beside the
# budget gives the reference's latency from the input of that driver cell,
# measured with the partition's own parasitics behind it
# (channel_driver_latency.tcl), at a range of input slews. The flow counts
# the reference from the driver's input: its own arrival and slew there,
# the driver file's latency at that slew, and its own wire from the driver
# to the pin, so that only the driver's delay into the lumped view is
# left out.
proc rise_arrival { pin scene_name side } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \^(min|max) pix_clk \^ } [$path tag] -> scene] && $scene == $scene_name } {
      set arrival [expr { [$path arrival] * 1e12 }]
      set found [expr { $found == "" ? $arrival : ($side == "max" ? max($found, $arrival) : min($found, $arrival)) }]
    }
  }
  $paths finish
  if { $found == "" } {
    utl::error FLW 927 "no rising pix_clk arrival ($side, $scene_name) at [get_full_name $pin]"
  }
  return $found
}

proc interpolate { xs ys x file } {
  set count [llength $xs]
  if { $count < 2 || $count != [llength $ys] } {
    utl::error FLW 926 "$file: the latency table needs two or more slews and one value each"
  }
  if { $x < [lindex $xs 0] || $x > [lindex $xs end] } {
    utl::error FLW 925 [format "%s: a driver input slew of %.1f ps lies outside the table (%s to %s ps)" \
                          $file $x [lindex $xs 0] [lindex $xs end]]
  }
  for { set i 1 } { $i < $count } { incr i } {
    set x1 [lindex $xs $i]
    if { $x <= $x1 || $i == $count - 1 } {
      set x0 [lindex $xs [expr { $i - 1 }]]
      set y0 [lindex $ys [expr { $i - 1 }]]
      set y1 [lindex $ys $i]
      return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }]
    }
  }
}

# The latency from the partition's clock pin that puts the reference where
# the driver file counts it, for one scene and side
proc pin_latency { clock_pin scene_name side driver file } {
  set driver_output [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if { [llength $driver_output] != 1 } {
    utl::error FLW 924 "[get_full_name $clock_pin] has [llength $driver_output] drivers"
  }
  set cell [get_cells -of_objects $driver_output]
  set master [get_property $cell ref_name]
  if { $master != [dict get $driver driver_cell] } {
    utl::error FLW 923 "[get_full_name $clock_pin] is driven by $master, and $file was measured behind [dict get $driver driver_cell]"
  }
  set driver_input [get_pins -of_objects $cell -filter "direction == input"]
  set scene [sta::find_scene $scene_name]
  set slew [[lindex [$driver_input vertices] 0] slew_scenes_string rise [list $scene] $side 0 4]
  set table [expr { $side == "max" ? "driver_late_latency" : "driver_early_latency" }]
  set latency [interpolate [split [dict get $driver driver_slews] ,] [split [dict get $driver $table] ,] $slew $file]
  set at_input [rise_arrival $driver_input $scene_name $side]
  set at_output [rise_arrival $driver_output $scene_name $side]
  return [list [expr { $latency - ($at_output - $at_input) }] $slew $latency [expr { $at_output - $at_input }]]
}

# This OpenROAD has no set_annotated_delay or set_annotated_check, so each
# arc is set as those commands did, in the timer's own units.
proc annotate_arcs { from to scene min_max value } {
  set edges [get_timing_edges -from $from -to $to]
  foreach edge $edges {
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene $min_max [sta::time_ui_sta $value]
    }
  }
  return [llength $edges]
}

proc annotate_partition_budgets { } {
  set clock [get_clocks pix_clk]
  set period [get_property $clock period]
  set partitions [get_cells -filter "ref_name == output_channel"]
  if { [llength $partitions] != 8 } {
    utl::error FLW 983 "expected 8 partitions, found [llength $partitions]"
  }
  set arcs 0
  set constant 0
  sta::worst_slack_cmd max
  array unset ::partition_budget_arc
  foreach scene_name [sta::scenes] {
    set scene [sta::find_scene $scene_name]
    set file $::env(CHANNEL_VIEW_DIR)/output_channel_$scene_name.budget
    set budget [read_partition_budget $file]
    require_keys $budget $file {reference early_latency late_latency outside_max outside_min}
    set driver_file $::env(CHANNEL_VIEW_DIR)/output_channel_$scene_name.driver
    set driver [read_partition_budget $driver_file]
    require_keys $driver $driver_file {driver_cell reference driver_slews driver_early_latency driver_late_latency}
    if { [dict get $driver reference] != [dict get $budget reference] } {
      utl::error FLW 922 "$driver_file measures [dict get $driver reference], and $file counts from [dict get $budget reference]"
    }
    set inside_max [expr { $period - [dict get $budget outside_max] }]
    set inside_min [expr { -[dict get $budget outside_min] }]
    # Latencies first: the annotations below leave the timing to update.
    set latencies {}
    foreach partition $partitions {
      set name [get_full_name $partition]
      set clock_pin [get_pins $name/pix_clk]
      foreach side {min max} {
        lassign [pin_latency $clock_pin $scene_name $side $driver $driver_file] latency slew behind driver_delay
        dict set latencies $name $side $latency
        utl::info FLW 921 [format "%s %s %s: driver input slew %.1f ps, %.1f ps behind the driver less %.1f ps in it: %.1f ps from the pin (budget file %.1f ps)" \
          $name $scene_name [expr { $side == "max" ? "late" : "early" }] $slew $behind $driver_delay $latency \
          [dict get $budget [expr { $side == "max" ? "late_latency" : "early_latency" }]]]
      }
    }
    foreach partition $partitions {
      set name [get_full_name $partition]
      set clock_pin [get_pins $name/pix_clk]
      set early [dict get $latencies $name min]
      set late [dict get $latencies $name max]
      set ::partition_budget_arc($name,$scene_name,min) [expr { $early + $inside_min }]
      set ::partition_budget_arc($name,$scene_name,max) [expr { $late + $inside_max }]
      foreach pin [get_pins $name/* -filter "direction == output"] {
        set found [annotate_arcs $clock_pin $pin $scene min [expr { $early + $inside_min }]]
        annotate_arcs $clock_pin $pin $scene max [expr { $late + $inside_max }]
        incr arcs $found
        if { !$found } {
          incr constant
        }
      }
    }
  }
  # The budget's latencies were measured with the partition's derates, and
  # the timer derates an annotated arc once more (run 21's flow read up to
  # 21 ps more setup and hold pessimism than check-partition-budgets), so
  # the partitions' own cell derate is 1 while the budgets stand in.
  set_timing_derate -early -cell_delay 1.0 $partitions
  set_timing_derate -late -cell_delay 1.0 $partitions
  utl::info FLW 982 "partition budgets: $arcs output arcs annotated, $constant outputs without a clocked arc"
}

# Back to the views, with the SDC's derates on the partitions' arcs
proc release_partition_budgets { } {
  sta::remove_delay_slew_annotations
  set partitions [get_cells -filter "ref_name == output_channel"]
  set_timing_derate -early -cell_delay 0.95 $partitions
  set_timing_derate -late -cell_delay 1.05 $partitions
}
