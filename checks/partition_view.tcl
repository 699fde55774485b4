set step $::env(VIEW_STEP)

# COMPARISON
# The views are written for setup at SS and hold at FF, so only those are
# judged: a view slack more than 1 ps above the layout's is optimistic.
if { $step == "compare" } {
  set out $::env(VIEW_TABLE)
  set judged {SS setup FF hold}
  set limit 1.0
  set groups {video {vin_* pix_rst vout_*} configuration {cfg_*} BIST {mbist_*} scan {scan_* test_mode}}
  set ok 1

  proc pin_group { pin } {
    global groups
    dict for {group patterns} $groups {
      foreach pattern $patterns {
        if { [string match $pattern $pin] } {
          return $group
        }
      }
    }
    return other
  }

  foreach corner $::env(VIEW_CORNER) {
    set complete 1
    foreach side {layout view} {
      set file $out/$side.$corner.tsv
      dict set tables $side {}
      if { ![file exists $file] } {
        puts "FAIL $corner: no table from the $side session"
        set complete 0
        continue
      }
      set stream [open $file]
      foreach line [split [string trimright [read $stream] "\n"] "\n"] {
        set fields [split $line "\t"]
        if { [llength $fields] != 6 || [lindex $fields 3] ni {setup hold}
             || ([lindex $fields 4] != "none" && ![string is double -strict [lindex $fields 4]]) } {
          puts "FAIL $corner: unparsed line in $file: $line"
          set ok 0
          continue
        }
        lassign $fields pin direction edge check slack far_end
        dict set tables $side [list $pin $edge $check] [list $slack $far_end]
      }
      close $stream
      if { [dict size [dict get $tables $side]] == 0 } {
        puts "FAIL $corner: the $side session lists no pin"
        set complete 0
      }
    }
    if { !$complete } {
      set ok 0
      continue
    }

    foreach side {layout view} {
      set pins($side) [lsort -unique [lmap key [dict keys [dict get $tables $side]] { lindex $key 0 }]]
    }
    foreach {side other} {layout view view layout} {
      foreach pin $pins($side) {
        if { $pin ni $pins($other) } {
          puts "FAIL $corner $pin: in the $side session only"
          set ok 0
        }
      }
    }

    set judged_check [dict get $judged $corner]
    set worst {}
    set least {}
    set noted {}
    set pathless {}
    set counts {}
    dict for {key layout_entry} [dict get $tables layout] {
      lassign $key pin edge check
      if { ![dict exists $tables view $key] } {
        if { $pin in $pins(view) } {
          puts "FAIL $corner $check $pin $edge: no entry in the view session"
          set ok 0
        }
        continue
      }
      lassign $layout_entry layout_slack layout_end
      lassign [dict get $tables view $key] view_slack view_end
      set group [pin_group $pin]
      if { $layout_slack == "none" && $view_slack == "none" } {
        dict set pathless $pin 1
        continue
      }
      if { $layout_slack == "none" || $view_slack == "none" } {
        set side [expr { $layout_slack == "none" ? "view" : "layout" }]
        puts "FAIL $corner $check $pin $edge: a path in the $side session only ([expr { $side == "view" ? $view_end : $layout_end }])"
        set ok 0
        continue
      }
      set optimism [expr { $view_slack - $layout_slack }]
      if { $check != $judged_check } {
        if { ![dict exists $noted high] || $optimism > [lindex [dict get $noted high] 0] } {
          dict set noted high [list $optimism $pin $edge]
        }
        if { ![dict exists $noted low] || $optimism < [lindex [dict get $noted low] 0] } {
          dict set noted low [list $optimism $pin $edge]
        }
        continue
      }
      if { $optimism > $limit } {
        puts [format "FAIL %s %s %s %s: view %.1f ps, layout %.1f ps, optimistic by %.1f ps (layout %s, view %s)" \
                $corner $check $pin $edge $view_slack $layout_slack $optimism $layout_end $view_end]
        set ok 0
      }
      dict incr counts $group
      if { ![dict exists $worst $group] || $optimism > [lindex [dict get $worst $group] 0] } {
        dict set worst $group [list $optimism $pin $edge]
      }
      if { ![dict exists $least $group] || $optimism < [lindex [dict get $least $group] 0] } {
        dict set least $group [list $optimism $pin $edge]
      }
    }
    foreach group [concat [dict keys $groups] other] {
      if { [dict exists $worst $group] } {
        lassign [dict get $worst $group] optimism pin edge
        lassign [dict get $least $group] low low_pin low_edge
        puts [format "%s %s %-13s worst optimism %+6.1f ps (%s %s), least %+6.1f ps (%s %s), over %d pin edges" \
                $corner $judged_check $group $optimism $pin $edge $low $low_pin $low_edge [dict get $counts $group]]
      } elseif { $group != "other" } {
        puts [format "%s %s %-13s no path" $corner $judged_check $group]
      }
    }
    set other_check [expr { $judged_check == "setup" ? "hold" : "setup" }]
    if { [dict exists $noted high] } {
      lassign [dict get $noted high] high high_pin high_edge
      lassign [dict get $noted low] low low_pin low_edge
      puts [format "NOTE %s %s, not judged: view less layout from %+.1f ps (%s %s) to %+.1f ps (%s %s)" \
              $corner $other_check $low $low_pin $low_edge $high $high_pin $high_edge]
    }
    if { [dict size $pathless] > 0 } {
      puts "NOTE $corner: no path in either session at [join [lsort -dictionary [dict keys $pathless]] {, }]"
    }
  }
  puts "NOTE hold at SS and setup at FF are not judged: the slow view's clock-to-output arcs are the late arrivals and the fast view's the early ones, so those checks read the wrong side of every output path"
  puts [expr { $ok ? "COMPARE PASS" : "COMPARE FAIL" }]
  exit [expr { !$ok }]
}

set corner $::env(VIEW_CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set table $::env(VIEW_TABLE)
set name "partition_view $step $corner"
set pix_period 841.7

proc fail { message } {
  global name
  puts "ERROR $message"
  puts "SESSION FAIL $name"
  exit 1
}

if { $step ni {layout view} } {
  fail "step '$step' is neither layout nor view"
}
if { $corner ni {SS FF} } {
  fail "corner '$corner' is neither SS nor FF"
}

# LIBRARIES
# The releases of each group are those that the platform's own lists name.
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single ${corner} library for $group $flavor under $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}
if { $step == "layout" } {
  # The SRAM has only a typical view, which serves both corners.
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
} else {
  lappend libraries $::env(VIEW_LIBERTY)
}
foreach library $libraries {
  if { ![file exists $library] } {
    fail "$library not found"
  }
  if { [catch { read_liberty $library } message] } {
    fail "reading $library: $message"
  }
}

# DESIGN
if { $step == "layout" } {
  set netlist $::env(VIEW_NETLIST)
  set spef $::env(VIEW_SPEF)
  foreach file [list $netlist $spef] {
    if { ![file exists $file] } {
      fail "$file not found"
    }
  }
  if { [catch { read_verilog $netlist } message] } {
    fail "reading $netlist: $message"
  }
  if { [catch { link_design output_channel } message] } {
    fail "linking output_channel: $message"
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
  if { [llength $srams] != 4 } {
    fail "[llength $srams] SRAMs linked, 4 planned"
  }
  puts "linked output_channel from $netlist"
  if { [catch { read_spef $spef } message] } {
    fail "reading $spef: $message"
  }
  puts "parasitics $spef"
} else {
  set wrapper $::env(VIEW_WRAPPER)
  if { [catch { read_verilog $wrapper } message] } {
    fail "reading $wrapper: $message"
  }
  if { [catch { link_design output_channel_wrapper } message] } {
    fail "linking output_channel_wrapper: $message"
  }
  set instance [get_cells -quiet u_channel]
  if { [llength $instance] != 1 || [get_property $instance ref_name] != "output_channel" } {
    fail "u_channel is not an instance of the view's output_channel"
  }
  # The linker leaves a port that the view lacks unconnected, with only a
  # warning, so the view's pins and the netlist's ports are matched here.
  # The view's supply pins have no port in the netlist.
  set ports [lmap port [get_ports *] { get_full_name $port }]
  foreach port $ports {
    if { [llength [get_pins -quiet u_channel/$port]] != 1 } {
      fail "the view has no pin $port"
    }
  }
  foreach pin [get_pins u_channel/*] {
    set port [get_property $pin lib_pin_name]
    if { $port ni $ports && $port ni {VDD VSS} } {
      fail "the netlist has no port $port"
    }
  }
  puts "linked output_channel_wrapper around $::env(VIEW_LIBERTY)"
}

# CONSTRAINTS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
if { $step == "layout" } {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
}

set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock pix_clk $data_inputs
set_output_delay 0 -clock pix_clk [all_outputs]
puts "constraints: pix_clk $pix_period ps propagated, functional case analysis, derates, delays 0, no driver, no load"

# SLACK PER PIN AND EDGE
# Inputs count only paths that end at a register or macro pin. A session
# writes its table under a temporary name and renames it when complete.
set stream [open $table.part w]
set counts {input 0 output 0}
foreach port [concat $data_inputs [all_outputs]] {
  set pin [get_full_name $port]
  set direction [expr { [get_property $port direction] == "input" ? "input" : "output" }]
  dict incr counts $direction
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set slack none
      set far_end -
      if { $direction == "input" } {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay \
                        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
          set endpoint [get_property $path endpoint]
          if { [get_property $endpoint is_port] } {
            continue
          }
          set slack [format %.3f [get_property $path slack]]
          set far_end [get_full_name $endpoint]
          break
        }
      } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $delay \
                     -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if { [llength $paths] > 0 } {
          set path [lindex $paths 0]
          set slack [format %.3f [get_property $path slack]]
          set far_end [get_full_name [get_property $path startpoint]]
        }
      }
      puts $stream [join [list $pin $direction $edge $check $slack $far_end] "\t"]
    }
  }
}
close $stream
file rename -force $table.part $table
puts "pins [dict get $counts input] inputs, [dict get $counts output] outputs"
puts "SESSION DONE $name"
