set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set name "partition_budgets $mode $corner"
set top_netlist $::env(TOP_NETLIST)
set channel_netlist $::env(CHANNEL_NETLIST)
set top_spef [expr { [info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "" }]
set channel_spef [expr { [info exists ::env(CHANNEL_SPEF)] ? $::env(CHANNEL_SPEF) : "" }]
set top_sdc [file normalize [file join $::env(BUDGET_TOP_SDC_DIR) $mode.sdc]]
set channel_sdc [file normalize [file join $::env(BUDGET_CHANNEL_SDC_DIR) $mode.sdc]]
set helper /opt/signoff/sdc.tcl
set platform [file join $::env(FLOW_HOME) platforms asap7]
set started [clock seconds]

proc finish { ok } {
  global name started
  puts "session time [expr { [clock seconds] - $started }] s"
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

foreach file [concat $top_netlist $channel_netlist $top_sdc $channel_sdc $helper $top_spef $channel_spef] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
if { ($top_spef == "") != ($channel_spef == "") } {
  fail "parasitics given for one level only (top '$top_spef', partition '$channel_spef')"
}

# Setup side of each budget at SS, hold side at FF
switch -- $corner {
  SS { set check setup; set delay max }
  FF { set check hold; set delay min }
  default { fail "corner '$corner' is neither SS nor FF" }
}

# LIBRARIES
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single $corner library for $group $flavor under $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}
# The SRAM has only a typical view, which serves both corners.
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
set macro_cells {fakeram_256x128}

# The kit's clock gates give their CLK to GCLK fall arc the condition
# ENA + !ENA*SE. Where case analysis holds ENA at 1 (the collars' compare
# gates in mbist), sta then passes no clock through the gate, and every
# register behind it is left unclocked. Sign-off reads the SEQ libraries
# with that condition removed, so a copy without it is read here too.
proc read_without_gate_condition { library } {
  set channel [open $library rb]
  if { [string match *.gz $library] } {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set removed [regsub -all $pattern $text {\1} text]
  if { $removed == 0 } {
    fail "no clock gate condition found in $library"
  }
  set copy [file tempfile path .lib]
  fconfigure $copy -translation binary
  puts -nonewline $copy $text
  close $copy
  set status [catch { read_liberty $path } message]
  file delete $path
  if { $status } {
    fail "reading $library without its clock gate condition: $message"
  }
}

foreach library $libraries {
  if { [string match *_SEQ_* [file tail $library]] } {
    read_without_gate_condition $library
  } elseif { [catch { read_liberty $library } message] } {
    fail "reading $library: $message"
  }
}

# NETLISTS
# The partition's netlist is the definition of all eight instances.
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
  puts "no parasitics (placed netlists): clocks are ideal and the figures below are an estimate"
}

# REGISTER SCOPE
# at_mean_arrival takes the mean over sta::all_registers. Each level's
# sign-off takes it over that level's own registers, with SRAMs and
# partitions left out as blocks, so while a mean is measured here the
# helper's list is cut to the registers of one instance.
set register_scope ""
rename ::sta::all_registers ::sta::all_registers_every_level
proc ::sta::all_registers { args } {
  global register_scope macro_cells
  set found [::sta::all_registers_every_level {*}$args]
  if { $register_scope == "" || [uplevel 1 { namespace current }] != "::clock_arrival" } {
    return $found
  }
  lmap pin $found {
    set instance [$pin instance]
    if { [$instance parent] != $register_scope || [[$instance cell] name] in $macro_cells } continue
    set pin
  }
}

# TOP CONSTRAINTS
# The top's budgets count from the register nearest the mean arrival over
# the top's own registers, as in the top's sign-off.
set ::clock_tree_built [expr { $top_spef != "" }]
set register_scope [sta::top_instance]
if { [catch { read_sdc $top_sdc } message] } {
  fail "reading $top_sdc: $message"
}
set register_scope ""
if { [info commands at_mean_arrival] == "" } {
  source $helper
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
puts "constraints $top_sdc, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts "top reference $clock: $pin"
}
array unset ::clock_arrival::chosen

# PARTITION BUDGETS
# The partition's SDC for the mode is read in an interpreter of its own, in
# which only clocks, case analysis and port delays are recorded and every
# other command does nothing. at_mean_arrival stands there for the
# reference register, which is found for each copy below.
set ports [lmap pin [get_pins [lindex $channels 0]/*] { lindex [split [get_full_name $pin] /] end }]
set reader [interp create]
$reader eval [list set ports $ports]
$reader eval [list set helper [file normalize $helper]]
$reader eval {
  set clocks {}
  set delays {}
  set cases {}
  set exceptions {}
  rename source tcl_source
  proc source { file } {
    if { [file normalize $file] != $::helper } {
      uplevel #0 [list tcl_source $file]
    }
  }
  proc unknown { args } {
    return ""
  }
  proc get_ports { args } {
    set found {}
    foreach pattern [lindex $args end] {
      foreach port $::ports {
        if { $port == $pattern || [string match $pattern $port] } {
          lappend found $port
        }
      }
    }
    lsort -unique $found
  }
  proc get_clocks { args } {
    lindex $args end
  }
  proc at_mean_arrival { clock } {
    list -clock $clock -reference_pin mean_arrival
  }
  proc create_clock { args } {
    set options [lrange $args 0 end-1]
    dict set ::clocks [dict get $options -name] [list [dict get $options -period] [lindex $args end]]
  }
  proc set_case_analysis { value objects } {
    foreach object $objects {
      dict set ::cases $object $value
    }
  }
  proc set_input_delay { args } {
    port_delay input $args
  }
  proc set_output_delay { args } {
    port_delay output $args
  }
  proc set_max_delay { args } {
    port_exception set_max_delay $args
  }
  proc set_false_path { args } {
    port_exception set_false_path $args
  }
  proc port_exception { command words } {
    for { set at 0 } { $at < [llength $words] } { incr at } {
      if { [lindex $words $at] in {-from -to} } {
        foreach port [lindex $words [incr at]] {
          dict lappend ::exceptions $port "$command $words"
        }
      }
    }
  }
  proc port_delay { direction words } {
    set sides {min max}
    set clock ""
    set reference ""
    set rest {}
    for { set at 0 } { $at < [llength $words] } { incr at } {
      set word [lindex $words $at]
      switch -- $word {
        -clock { set clock [lindex $words [incr at]] }
        -reference_pin { set reference [lindex $words [incr at]] }
        -max { set sides max }
        -min { set sides min }
        -add_delay {}
        default {
          if { [string match -* $word] && ![string is double $word] } {
            error "set_${direction}_delay option $word is not read by this check"
          }
          lappend rest $word
        }
      }
    }
    if { [llength $rest] != 2 } {
      error "set_${direction}_delay $words: expected one delay and one list of ports"
    }
    lassign $rest value ports
    foreach port $ports {
      foreach side $sides {
        dict set ::delays $port $side [list $direction $value $clock $reference]
      }
    }
  }
}
if { [catch { $reader eval [list source $channel_sdc] } message] } {
  fail "reading $channel_sdc: $message"
}
set budgets [$reader eval { set delays }]
set port_cases [$reader eval { set cases }]
set port_exceptions [$reader eval { set exceptions }]
set channel_clocks [$reader eval { set clocks }]
interp delete $reader
puts "partition budgets from $channel_sdc"

if { [dict size $channel_clocks] != 1 } {
  fail "the partition's SDC defines [dict size $channel_clocks] clocks, and this check handles one"
}
dict for {clock definition} $channel_clocks {
  lassign $definition period clock_ports
}
if { [llength [get_clocks -quiet $clock]] != 1 } {
  fail "the partition's clock $clock is not defined in $top_sdc"
}
set top_period [get_property [get_clocks $clock] period]
if { abs($top_period - $period) > 0.01 } {
  fail "$clock has a period of $period ps in the partition's SDC and $top_period ps in the top's"
}
dict for {port sides} $budgets {
  dict for {side budget} $sides {
    lassign $budget direction value budget_clock reference
    if { $budget_clock != $clock || $reference != "mean_arrival" } {
      fail "the $side $direction delay of $port counts from '$budget_clock' '$reference', and this check reads only budgets against the mean arrival of $clock"
    }
  }
}

# PIN GROUPS
# test_mode goes with the scan pins, as in the RTL's port list.
set groups {
  video {vin_* pix_rst vout_*}
  configuration {cfg_*}
  BIST {mbist_*}
  scan {scan_* test_mode}
}

proc group_of { port } {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        return $group
      }
    }
  }
  return ""
}

# Leaf pins on the copy's side of a partition pin: its loads for an input,
# its driver for an output.
proc inner_pins { pin instance } {
  set direction [get_property $pin direction]
  set found {}
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_leaf] && [[$other instance] parent] == $instance
         && [sta::pin_direction $other] == $direction } {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc constant_reason { pin inner port value } {
  global port_cases
  set reasons {}
  if { [dict exists $port_cases $port] } {
    lappend reasons "case analysis [dict get $port_cases $port] on $port in the partition's SDC"
  }
  if { [sta::pin_case_logic_value $pin] in {0 1} } {
    lappend reasons "case analysis [sta::pin_case_logic_value $pin] on the pin in the top's SDC"
  } else {
    set sources {}
    foreach source [get_fanin -to $inner -flat -trace_arcs all] {
      if { [sta::pin_case_logic_value $source] in {0 1} } {
        lappend sources "case analysis on [get_full_name $source]"
      } elseif { ![$source is_top_level_port] && [sta::pin_direction $source] == "output"
                 && [sta::pin_sim_logic_value $source] in {0 1} } {
        set inputs 0
        set cell_pins [[$source instance] pin_iterator]
        while { [$cell_pins has_next] } {
          if { [sta::pin_direction [$cell_pins next]] == "input" } {
            incr inputs
          }
        }
        $cell_pins finish
        if { $inputs == 0 } {
          lappend sources "tie cell [get_full_name [$source instance]]"
        }
      }
    }
    if { [llength $sources] > 0 } {
      lappend reasons "held by [join [lrange [lsort -unique $sources] 0 2] {, }]"
    }
  }
  return "constant $value ([join $reasons {; }])"
}

# REFERENCE REGISTERS AND MARGINS
# Each copy's reference is the register that at_mean_arrival picks over
# that copy's registers alone, as in the partition's sign-off. sta applies
# a delay with -reference_pin against the late clock arrival there for
# -max and the early one for -min, on inputs and outputs alike, and so
# does this check.
#
# sta has no timing node at a hierarchical pin, so every figure is read at
# the leaf pin next to it inside the copy (the first cell of an input, the
# driver of an output). The partition's short wire to that cell is thereby
# counted on the top's side.
#
# The top keeps to its share where:
#   input setup    latest arrival <= late reference + input -max
#   input hold     earliest arrival >= early reference + input -min
#   output setup   required time (arrival + slack) >= late reference
#                  + period - output -max
#   output hold    required time (arrival - slack) <= early reference
#                  - output -min
# For the last, sta times the partition's own output hold as earliest
# arrival >= early reference + hold uncertainty - output -min. The
# partition thus holds the data until the early reference - output -min
# and keeps its uncertainty as its own margin. The top's hold requirement
# at the pin carries the top's uncertainty and must not reach past that.

# sta warns at every search that pix_clk and bus_clk share no period.
suppress_msg 1010
set ok 1
set summary {}
foreach channel $channels {
  set instance [lindex [get_cells $channel] 0]
  set register_scope $instance
  set words [at_mean_arrival $clock]
  set mean [mean_clock_arrival $clock]
  set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
  set register_scope ""
  array unset ::clock_arrival::chosen
  if { [dict exists $words -reference_pin] } {
    set reference [dict get $words -reference_pin]
    set reference_name [get_full_name $reference]
    set arrival ""
    dict for {key seconds} [::clock_arrival::edges [lindex [$reference vertices] 0] rise $delay] {
      lassign $key key_clock key_corner key_edge
      if { $key_clock == $clock && $key_edge == "rise" } {
        set arrival [sta::time_sta_ui $seconds]
      }
    }
    if { $arrival == "" } {
      fail "no rising $clock arrival at the reference $reference_name"
    }
  } else {
    set reference_name "the clock edge (ideal clock)"
    set arrival 0.0
  }
  puts [format "REFERENCE %s %s %s: %s, %s clock arrival %.1f ps (mean arrival %.1f ps over %d registers)" \
          $mode $corner $channel $reference_name [expr { $delay == "max" ? "late" : "early" }] \
          $arrival $mean $registers]

  foreach pin [get_pins $channel/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if { $port in $clock_ports } continue
    set group [group_of $port]
    if { $group == "" } {
      fail "$channel/$port belongs to no pin group"
    }
    set label "$channel/$port"
    set inner [inner_pins $pin $instance]
    if { [llength $inner] == 0 } {
      puts "MISS $check $mode $corner $label: no cell inside the copy on this pin"
      dict lappend summary [list $channel $group] [list missed $port]
      set ok 0
      continue
    }

    # Not timed
    set value ""
    foreach inner_pin $inner {
      if { [sta::pin_sim_logic_value $inner_pin] in {0 1} } {
        set value [sta::pin_sim_logic_value $inner_pin]
      }
    }
    if { $value != "" } {
      if { [dict exists $port_cases $port] && [dict get $port_cases $port] != $value } {
        puts "MISS $check $mode $corner $label: constant $value, where the partition's SDC holds it at [dict get $port_cases $port]"
        dict lappend summary [list $channel $group] [list missed $port]
        set ok 0
        continue
      }
      puts "NOT TIMED $mode $corner $label: [constant_reason $pin [lindex $inner 0] $port $value]"
      dict lappend summary [list $channel $group] [list untimed $port]
      continue
    }
    if { [dict exists $port_cases $port] } {
      puts "MISS $check $mode $corner $label: the partition's SDC holds it at [dict get $port_cases $port], and the top does not"
      dict lappend summary [list $channel $group] [list missed $port]
      set ok 0
      continue
    }
    # A port that the partition's SDC takes out of its budget by an
    # exception (the scan ports outside shift and capture) is not judged
    # against the budget in this mode.
    if { [dict exists $port_exceptions $port] } {
      puts "NOT TIMED $mode $corner $label: the partition's SDC sets [join [lsort -unique [dict get $port_exceptions $port]] {; }]"
      dict lappend summary [list $channel $group] [list untimed $port]
      continue
    }
    if { ![dict exists $budgets $port $delay] } {
      puts "MISS $check $mode $corner $label: no $delay delay in the partition's SDC"
      dict lappend summary [list $channel $group] [list missed $port]
      set ok 0
      continue
    }
    lassign [dict get $budgets $port $delay] direction budget
    if { $direction != [get_property $pin direction] } {
      fail "$port is an [get_property $pin direction], and the partition's SDC gives it an $direction delay"
    }

    # Worst path through the pin
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "MISS $check $mode $corner $label: no constrained path through the pin"
      dict lappend summary [list $channel $group] [list missed $port]
      set ok 0
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set at ""
    foreach point [get_property $path points] {
      if { [get_property $point pin] in $inner } {
        set at [get_property $point arrival]
        break
      }
    }
    if { $at == "" } {
      fail "the worst $check path through $label ($from -> $to) passes no leaf pin next to it"
    }

    if { $direction == "input" && $delay == "max" } {
      set limit [expr { $arrival + $budget }]
      set margin [expr { $limit - $at }]
      set figure [format "arrival %.1f ps, latest allowed %.1f ps" $at $limit]
    } elseif { $direction == "input" } {
      set limit [expr { $arrival + $budget }]
      set margin [expr { $at - $limit }]
      set figure [format "arrival %.1f ps, earliest allowed %.1f ps" $at $limit]
    } elseif { $delay == "max" } {
      set required [expr { $at + $slack }]
      set limit [expr { $arrival + $period - $budget }]
      set margin [expr { $required - $limit }]
      set figure [format "required %.1f ps, at least %.1f ps" $required $limit]
    } else {
      set required [expr { $at - $slack }]
      set limit [expr { $arrival - $budget }]
      set margin [expr { $limit - $required }]
      set figure [format "required %.1f ps, at most %.1f ps" $required $limit]
    }
    set line [format "%s %s %s %s: margin %.1f ps, %s, slack %.1f ps (%s -> %s)" \
                $check $mode $corner $label $margin $figure $slack $from $to]
    if { $margin < 0.0 } {
      puts "MISS $line"
      dict lappend summary [list $channel $group] [list missed $port $margin]
      set ok 0
    } else {
      puts "pin $line"
      dict lappend summary [list $channel $group] [list timed $port $margin]
    }
  }
}

# WORST MARGIN PER PLACEMENT AND GROUP
foreach channel $channels {
  foreach {group patterns} $groups {
    set timed 0
    set untimed 0
    set missed 0
    set worst ""
    set worst_port ""
    if { [dict exists $summary [list $channel $group]] } {
      foreach entry [dict get $summary [list $channel $group]] {
        lassign $entry state port margin
        incr $state
        if { $margin != "" && ($worst == "" || $margin < $worst) } {
          set worst $margin
          set worst_port $port
        }
      }
    }
    set counts "[expr { $timed + $missed }] checked, $missed missed, $untimed not timed"
    if { $worst == "" } {
      puts [format "BUDGET %s %s %s %-10s %-13s no margin measured (%s)" $check $mode $corner $channel $group $counts]
    } else {
      puts [format "BUDGET %s %s %s %-10s %-13s worst margin %7.1f ps at %s (%s)" \
              $check $mode $corner $channel $group $worst $worst_port $counts]
    }
  }
}
finish $ok
