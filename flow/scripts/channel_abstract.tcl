source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session: with two loaded, the fast view took the slow
# clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 945 "channel_abstract.tcl needs exactly one corner, got '$corner'"
}

# ROUTED DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

# CLOCK PIN SLEW
# The views' tables have no axis for the slew at the clock pin, so each view
# is written at one slew there, and the top must keep to it (max_transition
# on the view's clock pin). A slower edge delays every register of the
# partition, which makes outputs later and inputs easier to set up. The
# slow and typical views therefore take their output arcs at the promised
# slew and their setup values at a sharp edge, and the fast view the
# reverse, so that every arc errs on the safe side for the check that the
# view serves. Run 21's views were written at a sharp edge throughout, and
# the top read up to 4.4 ps more setup slack through them than flat timing
# at mbist_result_addr. The promised slews follow the top's tree (plan,
# section Timing views). The budget reference's latencies are taken at the
# promised slew, close to what the top delivers, so that the top's repair
# and check-partition-budgets read one figure.
set clock_slew_promise [dict get {slow 24 typical 18 fast 15} $corner]
if { $corner == "fast" } {
  set output_clock_slew 0
  set input_clock_slew $clock_slew_promise
} else {
  set output_clock_slew $clock_slew_promise
  set input_clock_slew 0
}
set clock_port [get_ports pix_clk]
set_input_transition $clock_slew_promise $clock_port

# PORT BUDGET REFERENCE
# The port budgets count from the register nearest the mean clock arrival,
# the late arrival for setup and the early one for hold. Its latencies from
# the clock pin go into a file beside the view, so that the top can be
# repaired against the budgets rather than against the view's arcs.
set reference ""
foreach key [array names ::clock_arrival::chosen pix_clk,*] {
  set reference $::clock_arrival::chosen($key)
}
if { $reference == "" } {
  utl::error FLW 946 "the SDC chose no reference register for pix_clk"
}
set reference_vertex [lindex [$reference vertices] 0]
sta::worst_slack_cmd max
foreach side {min max} {
  set reference_latency($side) ""
  dict for {key seconds} [::clock_arrival::edges $reference_vertex rise $side] {
    lassign $key key_clock key_corner key_edge
    if { $key_clock == "pix_clk" && $key_edge == "rise" } {
      set reference_latency($side) [sta::time_sta_ui $seconds]
    }
  }
  if { $reference_latency($side) == "" } {
    utl::error FLW 947 "no rising pix_clk arrival ($side) at [get_full_name $reference]"
  }
}
set stream [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.budget w]
puts $stream "reference [get_full_name $reference]"
puts $stream [format "early_latency %.3f" $reference_latency(min)]
puts $stream [format "late_latency %.3f" $reference_latency(max)]
puts $stream [format "outside_max %.3f" $::outside_share]
puts $stream "outside_min 0"
close $stream
utl::info FLW 944 [format "budget reference %s: %.1f ps early, %.1f ps late" \
  [get_full_name $reference] $reference_latency(min) $reference_latency(max)]

# INPUT SLEW
# The views' setup and hold values are single numbers, taken at one input
# slew. Run 19's top drove some partition pins at 300 ps of slew, where
# the partition's first buffer was 80 ps slower than the views knew. Every
# data input now states a max_transition of pin_slew ps, which the top must
# meet, and the slow and typical views take their setup values at that
# slew. The fast view keeps sharp edges, the earliest data for hold.
set pin_slew 60
set clock_names [lmap port [get_property [get_clocks pix_clk] sources] { get_name $port }]
if { $clock_names != "pix_clk" } {
  utl::error FLW 940 "pix_clk is defined on '$clock_names', the views expect the port pix_clk alone"
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni $clock_names } {
    lappend data_inputs $port
  }
}
if { $corner != "fast" } {
  set_input_transition $pin_slew $data_inputs
}

# VIEWS
set_input_transition $output_clock_slew $clock_port
set views $::env(ABSTRACT_DIR)
set view_file $views/$::env(DESIGN_NAME)_$corner.lib
set model_file $views/$::env(DESIGN_NAME)_$corner.model.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model_file
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# ARC CORRECTIONS
# write_timing_model sets the derates aside, so its setup and hold values at
# the inputs carry none, and the top applies none to a constraint arc. Its
# clock-to-output arcs take the late path at every corner, which at the fast
# corner is up to 12 ps later than the early one (the kit's pin capacitance
# ranges) and hides hold misses at the top. Each input's setup and hold are
# therefore measured again here with the derates on, and at the fast corner
# each output arc is moved to its early arrival. The top applies its own
# derates to the output arcs.
proc port_paths { port edge delay } {
  set option [expr { $edge == "rise" ? "-rise_from" : "-fall_from" }]
  return [find_timing_paths $option [get_ports $port] -path_delay $delay \
            -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
}

# The margin that a setup or hold arc states: setup is the data delay less
# the early capture clock plus the setup time, hold the late capture clock
# plus the hold time less the data delay.
proc input_margin { port edge check period } {
  set delay [expr { $check == "setup" ? "max" : "min" }]
  foreach path [port_paths $port $edge $delay] {
    if { [get_property [get_property $path endpoint] is_port] } {
      continue
    }
    set slack [get_property $path slack]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    if { $check == "setup" } {
      return [expr { $period - $slack - $start }]
    }
    return [expr { $start - $slack }]
  }
  return ""
}

proc output_arrival { port edge delay } {
  set option [expr { $edge == "rise" ? "-rise_to" : "-fall_to" }]
  set paths [find_timing_paths $option [get_ports $port] -path_delay $delay -unconstrained]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

# The model's own pins, arcs and values
set timing_pins {}
set stream [open $model_file]
set model_lines [split [read $stream] "\n"]
close $stream
set pin ""
set type ""
set table ""
foreach line $model_lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
    dict set timing_pins $pin $type {}
  } elseif { [regexp {^\s*(rise|fall)_constraint} $line -> table] } {
  } elseif { [regexp {^\s*cell_(rise|fall)} $line -> table] } {
  } elseif { [regexp {^\s*values\("([^"]*)"\)} $line -> values] && $type != "" && $table != "" } {
    dict set timing_pins $pin $type $table [split [string map {" " ""} $values] ","]
    set table ""
  } elseif { [regexp {^\s*(rise|fall)_transition} $line] } {
    set table ""
  }
}

set period [get_property [get_clocks pix_clk] period]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Without derates the margins must come out as write_timing_model wrote them,
# which shows that the measurement reads the same paths.
set derated {}
foreach pass {derated plain} {
  if { $pass == "plain" } {
    unset_timing_derate
    set_input_transition $output_clock_slew $clock_port
  } else {
    set_input_transition $input_clock_slew $clock_port
  }
  dict for {pin types} $timing_pins {
    foreach {type check} {setup_rising setup hold_rising hold} {
      if { ![dict exists $types $type] } {
        continue
      }
      foreach edge {rise fall} {
        set margin [input_margin $pin $edge $check $period]
        if { $margin == "" } {
          utl::error FLW 941 "no $check path from $pin ($edge) at the $corner corner"
        }
        if { $pass == "plain" } {
          set written [lindex [dict get $types $type $edge] 0]
          if { abs($margin - $written) > 0.5 } {
            utl::error FLW 942 "$pin $check ($edge): measured [format %.2f $margin] ps, model [format %.2f $written] ps"
          }
        } else {
          dict set derated $pin $type $edge [format %.5f $margin]
        }
      }
    }
  }
}

# Early clock-to-output at the fast corner, without derates
set shifts {}
dict for {pin types} $timing_pins {
  if { ![dict exists $types rising_edge] } {
    continue
  }
  foreach edge {rise fall} {
    set late [output_arrival $pin $edge max]
    set early [output_arrival $pin $edge min]
    if { $late == "" || $early == "" } {
      utl::error FLW 943 "no clocked path to $pin ($edge) at the $corner corner"
    }
    dict set shifts $pin $edge [expr { $corner == "fast" ? $early - $late : 0.0 }]
  }
}

# The view: the model with the corrected values
set stream [open $view_file w]
set pin ""
set type ""
set table ""
set worst_input 0.0
set worst_output 0.0
foreach line $model_lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {^(\s*)direction\s*:\s*input;} $line -> indent] } {
    append line "\n${indent}max_transition : [expr { $pin in $clock_names ? $clock_slew_promise : $pin_slew }];"
  } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
  } elseif { [regexp {^\s*(rise|fall)_constraint} $line -> table] } {
  } elseif { [regexp {^\s*cell_(rise|fall)} $line -> table] } {
  } elseif { [regexp {^\s*(rise|fall)_transition} $line] } {
    set table ""
  } elseif { [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail] && $table != "" } {
    if { $type in {setup_rising hold_rising} } {
      set margin [dict get $derated $pin $type $table]
      set worst_input [expr { max($worst_input, abs($margin - $values)) }]
      set line "$head$margin$tail"
    } elseif { $type == "rising_edge" } {
      set shift [dict get $shifts $pin $table]
      set worst_output [expr { max($worst_output, abs($shift)) }]
      set moved [lmap value [split [string map {" " ""} $values] ","] { format %.5f [expr { $value + $shift }] }]
      set line "$head[join $moved ,]$tail"
    }
    set table ""
  }
  puts $stream $line
}
close $stream
file delete $model_file
puts [format "View %s: %d pins, input margins moved by up to %.1f ps, outputs by up to %.1f ps, clock slew %s ps at the outputs and %s ps at the inputs" \
        $view_file [dict size $timing_pins] $worst_input $worst_output $output_clock_slew $input_clock_slew]
