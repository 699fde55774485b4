source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUDGET_REPORT_DB)

# PARASITICS AND CONSTRAINTS
# One corner a session, with the sign-off's parasitics of that corner, so
# that the figures can be set beside check-partition-budgets line by line.
set corner $::env(CORNERS)
read_spef $::env(BUDGET_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_REPORT_SDC)
set_propagated_clock [all_clocks]

# BUDGETS IN PLACE OF THE VIEWS
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
annotate_partition_budgets

# PINS
# For every partition output the slack through the pin, with the clock
# arrival at the partition's clock pin and the annotated arc, as the flow's
# repair sees them. The slack equals the margin that
# check-partition-budgets gives at the driver next to the pin, less the
# partition's own wire from that driver to the pin.
set delay [expr { $corner == "fast" ? "min" : "max" }]
set check [expr { $corner == "fast" ? "hold" : "setup" }]
set rows {}
set budget [read_partition_budget $::env(CHANNEL_VIEW_DIR)/output_channel_$corner.budget]
set period [get_property [get_clocks pix_clk] period]
set share [expr { $delay == "max" ? $period - [dict get $budget outside_max] : -[dict get $budget outside_min] }]
foreach partition [get_cells -filter "ref_name == output_channel"] {
  set name [get_full_name $partition]
  set arc $::partition_budget_arc($name,$corner,$delay)
  foreach pin [get_pins $name/* -filter "direction == output"] {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      continue
    }
    # The path starts at the pin, and its arrival there is the clock's
    # arrival at the partition's clock pin plus the budget arc.
    set path [lindex $paths 0]
    set at_pin [get_property [lindex [get_property $path points] 0] arrival]
    set clock_arrival [expr { $at_pin - $arc }]
    lappend rows [list [get_property $path slack] [get_full_name $pin] $clock_arrival $arc \
                    [get_full_name [get_property $path endpoint]]]
  }
}
set rows [lsort -real -index 0 $rows]
# The reference's arrival is the clock at the pin plus the arc less the
# partition's share, to be set beside the REFERENCE lines of
# check-partition-budgets.
foreach row [lrange $rows 0 [expr { $::env(BUDGET_REPORT_COUNT) - 1 }]] {
  lassign $row slack pin clock_arrival arc endpoint
  puts [format "BUDGET %s %s %s: slack %.1f ps, clock at the partition pin %.1f ps, budget arc %.1f ps, reference %.1f ps (-> %s)" \
          $check $corner $pin $slack $clock_arrival $arc [expr { $clock_arrival + $arc - $share }] $endpoint]
}

# The worst path in full, for the trace
set worst [lindex $rows 0 1]
report_checks -through [get_pins $worst] -path_delay $delay -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2
