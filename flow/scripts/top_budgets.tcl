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
    if { [regexp {^(\w+)\s+(\S+)$} $line -> key value] } {
      dict set budget $key $value
    } elseif { [string trim $line] != "" } {
      utl::error FLW 985 "unparsed line in $file: '$line'"
    }
  }
  close $stream
  foreach key {early_latency late_latency outside_max outside_min} {
    if { ![dict exists $budget $key] } {
      utl::error FLW 984 "$file gives no $key"
    }
  }
  return $budget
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
  foreach scene_name [sta::scenes] {
    set scene [sta::find_scene $scene_name]
    set budget [read_partition_budget $::env(CHANNEL_VIEW_DIR)/output_channel_$scene_name.budget]
    set early [dict get $budget early_latency]
    set late [dict get $budget late_latency]
    set inside_max [expr { $period - [dict get $budget outside_max] }]
    set inside_min [expr { -[dict get $budget outside_min] }]
    foreach partition $partitions {
      set name [get_full_name $partition]
      set clock_pin [get_pins $name/pix_clk]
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
