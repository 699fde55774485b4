# HOLD BUFFERS AND WHAT HOLD NEEDS OF THEM
# On the final top at the fast corner, with the sign-off's parasitics and
# the partition budgets in place of the views' output arcs (as the ECO's
# repair sees them): for every hold buffer that a repair added, the worst
# hold slack through its output and its own delay on that path. A buffer
# whose slack is larger than its delay plus HOLD_NEED_MARGIN could go
# without breaking hold on its own; the others are needed. Removing
# several in one chain takes the sum of their delays, so the count of
# spare buffers is an upper bound.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_NEED_DB)
read_spef $::env(HOLD_NEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_NEED_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
annotate_partition_budgets

set margin $::env(HOLD_NEED_MARGIN)
set block [ord::get_db_block]
set needed 0
set spare 0
set untimed 0
set rows {}
foreach inst [$block getInsts] {
  set leaf [lindex [split [$inst getName] /] end]
  if { ![string match hold* $leaf] || ![regexp {[0-9_]} $leaf] } {
    continue
  }
  set name [$inst getName]
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set input [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set at_input ""
  set at_output ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $pin == $input } {
      set at_input [get_property $point arrival]
    } elseif { $pin == $output } {
      set at_output [get_property $point arrival]
    }
  }
  if { $at_input == "" || $at_output == "" } {
    utl::error FLW 928 "the worst hold path through $name does not pass its input and output"
  }
  set slack [get_property $path slack]
  set delay [expr { $at_output - $at_input }]
  set left [expr { $slack - $delay }]
  if { $left > $margin } {
    incr spare
  } else {
    incr needed
  }
  lappend rows [list $left $name $slack $delay [get_full_name [get_property $path endpoint]]]
}
set total [expr { $needed + $spare + $untimed }]
puts [format "HOLD BUFFERS %d: %d needed, %d spare (hold slack through the buffer above its delay plus %.1f ps), %d on no timed path" \
        $total $needed $spare $margin $untimed]
set bins {0 5 10 20 50 100 1e9}
for { set i 0 } { $i < [llength $bins] - 1 } { incr i } {
  set low [lindex $bins $i]
  set high [lindex $bins [expr { $i + 1 }]]
  set count 0
  foreach row $rows {
    set left [lindex $row 0]
    if { $left >= $low && $left < $high } {
      incr count
    }
  }
  puts [format "HOLD SPARE %s to %s ps: %d" $low [expr { $high > 1e8 ? "more" : $high }] $count]
}
set count 0
foreach row $rows {
  if { [lindex $row 0] < 0 } {
    incr count
  }
}
puts "HOLD SPARE below 0 ps: $count"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row left name slack delay endpoint
  puts [format "HOLD MOST SPARE %s: slack %.1f ps, delay %.1f ps (-> %s)" $name $slack $delay $endpoint]
}
