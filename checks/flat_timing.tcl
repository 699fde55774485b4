set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "flat_timing $mode $corner"
set top_netlist $::env(TOP_NETLIST)
set channel_netlist $::env(CHANNEL_NETLIST)
set top_spef [expr { [info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "" }]
set channel_spef [expr { [info exists ::env(CHANNEL_SPEF)] ? $::env(CHANNEL_SPEF) : "" }]
set sdc_file [file join $::env(FLAT_SDC_DIR) $mode.sdc]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set checks_dir [file dirname [file normalize [info script]]]
set work [expr { [info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "/tmp/flat_timing_[pid]" }]
file mkdir $work

proc finish { ok } {
  global name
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

foreach file [concat $top_netlist $channel_netlist $sdc_file $top_spef $channel_spef] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
if { ($top_spef == "") != ($channel_spef == "") } {
  fail "parasitics given for one level only (top '$top_spef', partition '$channel_spef')"
}

# LIBRARIES
if { $corner ni {SS FF} } {
  fail "corner '$corner' is neither SS nor FF"
}
set tag $corner
set libraries {}
# The releases of each group are those that the platform's own lists name.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${release}.lib*]
    if { [llength $found] != 1 } {
      fail "no single ${tag} library for $group $flavor under $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}

# The clock gate ICGx1 has a rise and fall arc from CLK to GCLK without a
# condition, and fall-only arcs under 'ENA + !ENA*SE' and '!ENA*!SE'. Where
# a mode holds ENA or SE at 1, sta takes the true condition's arc and
# disables the unconditioned one, so no rising edge passes and every
# register behind the gate goes unclocked (the partitions' collars in mbist,
# every gated unit in shift). The session therefore reads a copy of the
# sequential library in which GCLK keeps only its unconditioned arc. Its
# fall delay lies within 0.4 ps of the conditional one. A gate that a mode
# held shut would then pass the clock, which is pessimistic, and no mode
# holds one shut.
source [file join $::checks_dir icg_library.tcl]

set copies {}
set icg_arcs 0
foreach library $libraries {
  if { [string match *_SEQ_* [file tail $library]] } {
    set copy [file join $work [file rootname [file tail [string map {.gz ""} $library]]]_icg.lib]
    incr icg_arcs [icg_library $library $copy]
    lappend copies $copy
  } else {
    lappend copies $library
  }
}
if { $icg_arcs == 0 } {
  fail "no conditional clock-gate arc found to remove in the sequential libraries"
}
set libraries $copies
puts "libraries: sequential cells from run-time copies without the clock gate's $icg_arcs conditional GCLK arcs"
# The SRAM has only a typical view, which serves both corners.
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  if { [catch { read_liberty $library } message] } {
    fail "reading $library: $message"
  }
}

# NETLISTS
# The layout's netlists name flat instances with '/' inside
# (u_status/_2716_), which the Verilog reader keeps escaped under sta's
# own '/' divider; the SPEF reader converts its '|' divider and escapes
# the same way. Setting sta's divider to the SPEF's left 13,338 of the
# top's 14,931 nets without parasitics, with a warning each. Every SPEF
# name must match: flat_timing.sh fails a session whose log has a net or
# instance that the SPEF reader could not find.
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
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if { [llength $srams] != 32 } {
  fail "[llength $srams] SRAMs linked, 32 planned"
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
  puts "no parasitics (placed netlists): the figures below are an estimate"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC
# measures when it is read, so the parasitics come first. The top's SDC
# sees no SRAM, so the SRAM's own 10% derate of the partition's SDC is
# added here.

# The top's port budgets count from the mean clock arrival at its own
# registers, where its sign-off sees the partitions as blocks. Flat, the
# signoff helper would take the mean over every register of both levels,
# 27,000 partition flops included, so each time an SDC reads the helper,
# its register list is narrowed to the registers outside u_channel*.
set ::reference_narrowed 0
proc narrow_reference { command code result op } {
  if { [string match "*/opt/signoff/sdc.tcl*" $command] } {
    source [file join $::checks_dir flat_reference.tcl]
    incr ::reference_narrowed
  }
}
trace add execution source leave narrow_reference
set ::clock_tree_built [expr { $top_spef != "" }]
if { [catch { read_sdc $sdc_file } message] } {
  fail "reading $sdc_file: $message"
}
if { $::reference_narrowed == 0 } {
  fail "$sdc_file never reads the signoff helper, so the budgets' reference could not be narrowed"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
puts "constraints $sdc_file, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# CLOCKS AND CONSTRAINTS
# Every register must get its clock, and every endpoint a check.
with_output_to_variable unchecked { check_setup -verbose -unconstrained_endpoints -no_clock }
set ok 1
set unclocked 0
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unclocked register} $unchecked -> unclocked
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unchecked -> unconstrained
foreach {count what} [list $unclocked "unclocked register or latch pins" $unconstrained "unconstrained endpoints"] {
  if { $count > 0 } {
    set ok 0
    puts "FAIL $mode $corner: $count $what"
    set shown 0
    foreach line [split $unchecked "\n"] {
      if { [regexp {^\s+(\S+)\s*$} $line -> item] && $shown < 10 } {
        puts "  $item"
        incr shown
      }
    }
  }
}
if { $unclocked == 0 && $unconstrained == 0 } {
  puts "PASS $mode $corner: every register clocked, no unconstrained endpoint"
}

# SLACK
# Judged: every path, from and to the top's ports as well as between
# registers of both levels. Each class is printed on its own line.
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
set classes [list \
  "register to register" [list -from $registers_from -to $registers_to] \
  "from inputs" [list -from [all_inputs]] \
  "to outputs" [list -to [all_outputs]]]
foreach {check delay} {setup max hold min} {
  foreach {class limits} $classes {
    set paths [find_timing_paths -path_delay $delay {*}$limits -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "FAIL $check $mode $corner, $class: no constrained path"
      set ok 0
      continue
    }
    # The next search frees these paths, so the worst one is read at once.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set failing 0
    set total 0.0
    foreach worst [find_timing_paths -path_delay $delay {*}$limits \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      incr failing
      set total [expr { $total + [get_property $worst slack] }]
    }
    set pass [expr { $slack >= 0.0 }]
    if { !$pass } {
      set ok 0
    }
    puts [format "%s %s %s %s, %s: worst slack %.1f ps, total %.1f ps over %d failing endpoints (%s -> %s)" \
            [expr { $pass ? "PASS" : "FAIL" }] $check $mode $corner $class $slack $total $failing $from $to]
  }
}
# BOUNDARY PINS
# The worst setup and hold slack through every partition pin, read at the
# leaf pins of the partition's own net behind it. flat_timing.sh compares
# them with the top's timing through the partition's views.
if { [info exists ::env(FLAT_PINS)] } {
  set out [open $::env(FLAT_PINS) w]
  foreach channel $channels {
    foreach pin [get_pins $channel/*] {
      set pin_name [get_full_name $pin]
      set setup ""
      set hold ""
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $pin_name]] {
        if { [get_property $leaf is_hierarchical] || ![string match $channel/* [get_full_name $leaf]] } {
          continue
        }
        foreach {column property} {setup slack_max hold slack_min} {
          set value [get_property $leaf $property]
          if { [string is double -strict $value] && abs($value) < 1e6 } {
            if { [set $column] eq "" || $value < [set $column] } {
              set $column $value
            }
          }
        }
      }
      puts $out [format "%s\t%s\t%s" $pin_name $setup $hold]
    }
  }
  close $out
}
finish $ok
