# Worst capture-mode slack of the path groups that test_mode opens, on the
# partition's final netlist: the collars' bypass into the read registers,
# the registers behind the clock gates that test_mode holds open, and
# scan_en from its pin.
set corner $::env(CAPTURE_CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set work $::env(CAPTURE_WORK)
file mkdir $work

proc fail { message } {
  puts "ERROR capture_paths: $message"
  exit 1
}

# The clock gates held open by test_mode pass no rising edge in sta, so the
# sequential cells come from a copy without the gate's conditional arcs, as
# in check-flat-timing.
source [file join [file dirname [file normalize [info script]]] .. .. checks icg_library.tcl]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavor {LVT RVT SLVT} {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if { $group == "SEQ" } {
      set copy [file join $work [file rootname [file tail [string map {.gz ""} $library]]]_icg.lib]
      if { [icg_library $library $copy] == 0 } {
        fail "no conditional clock-gate arc found in $library"
      }
      set library $copy
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(CAPTURE_NETLIST)
link_design output_channel
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set delay [expr { $corner == "SS" ? "max" : "min" }]
set check [expr { $corner == "SS" ? "setup" : "hold" }]

proc worst { label args } {
  global delay check corner
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "CAPTURE $check $corner $label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "CAPTURE %s %s %s: worst slack %.1f ps (%s -> %s)" $check $corner $label \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
}

# GROUPS
set read_registers [get_pins -hierarchical */read_register*/D]
set gated {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -flat -trace_arcs all] {
    if { [get_property $pin is_register_clock] } {
      lappend gated $pin
    }
  }
}
puts "groups: [llength $read_registers] bypass read-register inputs, [llength $gated] clock pins behind clock gates"
worst "SRAM bypass into the read registers" -to $read_registers
worst "registers behind the clock gates" -from $gated
worst "scan_en from its pin" -from [get_ports scan_en]
worst "every path" 
