set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "flat_timing $mode $corner"
set top_netlist $::env(TOP_NETLIST)
set channel_netlist $::env(CHANNEL_NETLIST)
set top_spef [expr { [info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "" }]
set channel_spef [expr { [info exists ::env(CHANNEL_SPEF)] ? $::env(CHANNEL_SPEF) : "" }]
set sdc_file [file join $::env(FLAT_SDC_DIR) $mode.sdc]
set platform [file join $::env(FLOW_HOME) platforms asap7]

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
set ::clock_tree_built [expr { $top_spef != "" }]
if { [catch { read_sdc $sdc_file } message] } {
  fail "reading $sdc_file: $message"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
puts "constraints $sdc_file, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# SLACK
# Judged: every path from a register to a register, across the hierarchy
# and inside it. The top's port paths are printed but not judged: their
# budgets count from a register near the mean clock arrival, which here
# is taken over every register of both levels, the partitions' 27,000
# flops included, while the top's sign-off takes it over the top's own
# registers, with the partitions as blocks. On run 17 (SDC read before the
# parasitics), hold from rx_* into u_capture read up to -80.9 ps here and
# was met in the top's sign-off.
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] > 0 } {
    set path [lindex $paths 0]
    puts [format "NOTE %s %s %s, all paths including ports (not judged): worst slack %.1f ps (%s -> %s)" \
            $check $mode $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set ok 1
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -from $registers_from -to $registers_to -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "FAIL $check $mode $corner: no constrained path"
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
  foreach worst [find_timing_paths -path_delay $delay -from $registers_from -to $registers_to \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
    set total [expr { $total + [get_property $worst slack] }]
  }
  set pass [expr { $slack >= 0.0 }]
  if { !$pass } {
    set ok 0
  }
  puts [format "%s %s %s %s, register to register: worst slack %.1f ps, total %.1f ps over %d failing endpoints (%s -> %s)" \
          [expr { $pass ? "PASS" : "FAIL" }] $check $mode $corner $slack $total $failing $from $to]
}
finish $ok
