source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_DIR)/6_final.odb $::env(ECO_SOURCE_DIR)/6_final.sdc
source_step_tcl PRE FINAL_REPORT

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS AND PORT BUDGETS
# Each corner reads the extracted parasitics on its own. The stock final
# report reads them once for both, which left the fast corner's hold off.
# The SDC is read after them, because its port budgets count from the mean
# clock arrival that the parasitics give.
proc eco_parasitics { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FLOW_SDC)
}

eco_parasitics $::env(ECO_SPEF)

# PARTITION BUDGETS
# Repair and the slack lines read the partitions' output budgets. The last
# line, through the views, is what sign-off sees.
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
annotate_partition_budgets

proc eco_slack { stage } {
  foreach {corner delay check} {slow max setup fast min hold} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr { $total + [get_property $path slack] }]
      incr failing
    }
    puts [format "ECO %s %s %s: worst %s ps, total %.1f ps over %d endpoints" \
      $stage $corner $check $worst $total $failing]
  }
}

eco_slack before

# GRID VIA SPACING
# A top built before the grid's M2-to-M7 stacks got their cut pitch
# (top_pdn.tcl) has V6 arrays of 8 cuts 34 nm apart, where the deck wants
# 45 nm (V6.S.1-2-3, 42,499 markers on run 14). Each such via definition
# gets 46 nm between cuts, as many cuts as fit in its old span, and so the
# same or a smaller pad. A top built with the cut pitch has none, and this
# changes nothing there.
set respaced 0
foreach via [$block getVias] {
  if { ![$via hasParams] } {
    continue
  }
  set params [$via getViaParams]
  if { [[$params getCutLayer] getName] ne "V6" || [$params getXCutSpacing] >= 46 } {
    continue
  }
  set size [$params getXCutSize]
  set cols [$params getNumCutCols]
  set spacing [$params getXCutSpacing]
  set span [expr { $cols * $size + ($cols - 1) * $spacing }]
  $params setXCutSpacing 46
  $params setNumCutCols [expr { max(1, int(($span + 46) / ($size + 46))) }]
  $via setViaParams $params
  incr respaced
  puts "ECO via [$via getName]: $cols cuts $spacing nm apart became [$params getNumCutCols] cuts 46 nm apart"
}
puts "ECO grid vias respaced: $respaced"

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# HOLD TRIM
# Only where ECO_HOLD_TRIM is set (ps). Every hold buffer, of any stage, is
# removed where the worst hold through it, less its own delay, stays at
# ECO_HOLD_TRIM at the fast corner. Buffers of one endpoint go one a batch,
# and the batch is taken again on the new timing, since two buffers of one
# chain each pass the test alone. On run 22's final top, 2,370 of 2,547
# hold buffers passed it one by one at 5 ps (make top-hold-need), most with
# 10 to 20 ps to spare: the tree stage repairs hold to 20 ps on placement
# estimates. A net that loses a buffer has no parasitics until the next
# estimate, which times it faster and so errs towards keeping buffers.
# The worst hold through a buffer's output, less the buffer's own delay,
# from the pins' own slacks and arrivals (min over the scenes, which is the
# fast one). Run 24's first ECO round crashed in sta (signal 11 in
# Path::vertex) reading the points of a path found through a new hold
# buffer after the parasitics were read again, so no path is read here.
proc hold_without { name } {
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if { $output eq "" || $input eq "" } {
    return ""
  }
  set slack [get_property $output slack_min]
  set own ""
  foreach edge {rise fall} {
    set at_output [get_property $output arrival_min_$edge]
    set at_input [get_property $input arrival_min_$edge]
    if { [string is double -strict $at_output] && [string is double -strict $at_input]
         && abs($at_output) < 1e6 && abs($at_input) < 1e6 } {
      set delay [expr { $at_output - $at_input }]
      set own [expr { $own eq "" ? $delay : min($own, $delay) }]
    }
  }
  if { $own eq "" || ![string is double -strict $slack] || abs($slack) > 1e6 } {
    return ""
  }
  return [expr { $slack - $own }]
}

# The register inputs (or ports) that a buffer's output reaches through
# hold buffers only: buffers that share one of these are not removed in
# the same batch.
proc chain_ends { block name } {
  set ends {}
  set todo [list $name]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    set net [[[$block findInst $current] findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [[$iterm getInst] getName]
      if { [string match hold* [lindex [split $load /] end]] && [$iterm getMTerm] ne "NULL"
           && [[$iterm getMTerm] getName] eq "A" } {
        lappend todo $load
      } else {
        lappend ends "$load/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return $ends
}

proc unbuffer { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    return 0
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if { $in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 } {
    return 0
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  if { [$in_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$in_net getWire]
  }
  return 1
}

if { [env_var_exists_and_non_empty ECO_HOLD_TRIM] } {
  set trim_floor $::env(ECO_HOLD_TRIM)
  set trimmed 0
  set kept 0
  for { set batch 1 } { $batch <= 10 } { incr batch } {
    set candidates {}
    set kept 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![string match hold* [lindex [split $name /] end]] } {
        continue
      }
      set without [hold_without $name]
      if { $without eq "" || $without < $trim_floor } {
        incr kept
        continue
      }
      lappend candidates [list $without $name]
    }
    set names {}
    set used [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate without name
      set ends [chain_ends $block $name]
      set clash 0
      foreach end $ends {
        if { [dict exists $used $end] } {
          set clash 1
        }
      }
      if { $clash } {
        continue
      }
      foreach end $ends {
        dict set used $end 1
      }
      lappend names $name
    }
    if { [llength $names] == 0 } {
      break
    }
    # remove_buffers refuses these (RSZ-0097, "not a buffer, functions as
    # a feedthrough port buffer, or is constrained", on every hold buffer
    # of run 22's top), so each is taken out in the database: its loads
    # move to its input net, whose wire is routed again.
    set removed 0
    foreach name $names {
      incr removed [unbuffer $block $name]
    }
    incr trimmed $removed
    puts "ECO hold trim $batch: $removed of [llength $names] buffers removed, [llength $candidates] passed the test"
    if { $removed == 0 } {
      break
    }
  }
  puts "ECO hold trim: $trimmed hold buffers removed, $kept kept"
  eco_slack "hold trim"
}

# CLOCK SLEW
# First round only (ECO_CLOCK_SLEW set). Routed, run 17 read up to 93 ps
# of slew at the typical corner on 26 of the top's register clock pins
# (limit 60 ps): a long-wire buffer of the tree (BUFx12f) drove a group of
# 15 registers spread over 45 x 29 um. Leaf clock nets are routed on the
# signal layers from M2 up, so their wires are short only where the group
# is. With each corner's extracted parasitics, every driver of register
# clock pins whose slowest sink slew exceeds ECO_CLOCK_SLEW ps has its
# registers split in halves across the longer side until each part spans
# at most ECO_CLOCK_SPAN um (width plus height), and each part gets one
# BUFx24 at its centre. (Run 17 gave one buffer to a group of 22 that
# spanned 45 um, and still read 67 ps at its two far registers.) The hold
# repair of the same round sees the new clock nets without parasitics, so
# a second round, without this section, repairs hold on the rerouted
# database.
proc pin_centre { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc split_by_span { pins span } {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $span || [llength $pins] < 2 } {
    return [list $pins]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index 1 [lmap pin $pins { list $pin [lindex [pin_centre $pin] $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  set low [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 0 }]
  set high [lmap item [lrange $sorted $half end] { lindex $item 0 }]
  return [concat [split_by_span $low $span] [split_by_span $high $span]]
}

if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  set clock_span [ord::microns_to_dbu $::env(ECO_CLOCK_SPAN)]
  set clock_buffers 0
  set clock_drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "output_channel" } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 1 } {
      dict lappend clock_drivers [get_full_name $driver] $pin
    }
  }
  dict for {driver pins} $clock_drivers {
    set worst 0.0
    foreach pin $pins {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    if { $worst <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    foreach part [split_by_span $pins $clock_span] {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $part {
        lassign [pin_centre $pin] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set count [llength $part]
      set location [list [ord::dbu_to_microns [expr { round($sum_x / $count) }]] \
        [ord::dbu_to_microns [expr { round($sum_y / $count) }]]]
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $net -load_pins $part \
        -location $location -buffer_name eco_clock_buffer -net_name eco_clock_net
      incr clock_buffers
      puts [format "ECO clock slew: %s drives %d register clock pins at up to %.1f ps; %d of them get a buffer at %.1f %.1f" \
        $driver [llength $pins] $worst $count {*}$location]
    }
  }
  puts "ECO clock buffers: $clock_buffers"
}

# Then slew and capacitance: routed, run 14's long bus wires between the
# stations' repeaters (BUFx3) read up to 450 ps of slew at the slow corner,
# over the SDC's 320 ps, which the router's estimate had not shown.
# STATION INPUT MEND
# Only where ECO_STATION_MEND is set (ps). The bus stations' registers
# capture the frame-buffer inputs on clock leaves that the detailed router
# moves in every round (it reroutes the trunks beside each change), and
# run 24's rounds moved the hold miss from one station input to the next:
# -0.5, -7.1 and -9.6 ps after the first, second and third round, each
# on a register that the round before had left above its 10 ps margin. On
# the extracted parasitics at the start of the round, every station
# register input below ECO_STATION_MEND ps of hold, with setup to spare,
# gets one buffer at the pin before the repair.
if { [env_var_exists_and_non_empty ECO_STATION_MEND] } {
  set station_ends {}
  foreach end [all_registers -data_pins] {
    if { ![string match u_bus_station_* [get_full_name $end]] } {
      continue
    }
    set hold [get_property $end slack_min]
    set setup [get_property $end slack_max]
    if { ![string is double -strict $hold] || $hold >= $::env(ECO_STATION_MEND) } {
      continue
    }
    if { [string is double -strict $setup] && $setup < 40 } {
      puts [format "ECO station mend: %s keeps %.1f ps of hold, setup %.1f ps leaves no room" [get_full_name $end] $hold $setup]
      continue
    }
    lappend station_ends $end
  }
  foreach end $station_ends {
    lassign [pin_centre $end] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $end] -load_pins [list $end] \
      -location [list [ord::dbu_to_microns [expr { round($x) }]] [ord::dbu_to_microns [expr { round($y) }]]] \
      -buffer_name hold_station -net_name hold_station_net
  }
  puts "ECO station mend: [llength $station_ends] station register inputs below $::env(ECO_STATION_MEND) ps get a buffer"
}

repair_design_helper
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Setup is repaired to 10 ps, since sign-off's own extraction can read a
# few ps either way. Run 19 came out of routing at +1.0 ps, on the path from
# the BIST controller's report into the status head.
set setup_margin 10
if { [sta::worst_slack -max] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -verbose
}

# CLOCK BUFFERS IN REGIONS
# The legalizer keeps cells out of a region unless they belong to its
# group, so a new clock buffer whose registers lie in a station's or the
# BIST controller's region joins that region's group. Left out, the bus
# stations' buffers were pushed 12 to 18 um out of their regions (a trial
# on run 17).
foreach inst [$block getInsts] {
  if { ![string match eco_clock_buffer* [$inst getName]] || [dict exists $before [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        [$block findGroup [$region getName]] addInst $inst
        puts "ECO clock buffer [$inst getName] joins region [$region getName]"
      }
    }
  }
}

# LEGALIZE AND ROUTE GLOBALLY
# Only new and resized cells may move, so every other placed cell is
# LOCKED for the legalizer and given its own status back after it. The
# wires of every net whose cells were added, resized or moved are
# destroyed, and global routing then routes those nets again.
proc eco_legalize_and_route { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      continue
    }
    if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Legalizing can move a clock buffer away from its registers where the
  # rows are full, which lengthens their wires again.
  foreach inst [$block getInsts] {
    if { ![string match eco_clock_buffer* [$inst getName]] } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set box [$iterm getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr loads
    }
    lassign [$inst getLocation] x y
    set offset [expr { abs($x - $sum_x / $loads) + abs($y - $sum_y / $loads) }]
    puts [format "ECO clock buffer %s: %d loads, %.1f um from their centre" [$inst getName] $loads [ord::dbu_to_microns [expr { round($offset) }]]]
  }

  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
        continue
      }
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO cells: $added added, $changed resized or moved, [dict size $touched] nets touched, $destroyed wires destroyed"
  global_route -end_incremental
  return [dict keys $touched]
}

# PARASITICS OF THE TOUCHED NETS
# The repairs see the nets that they create without parasitics. In run 19's
# first round three hold buffers on sts_ready read about 60 ps each once
# extracted, and setup fell to -52.6 ps. After the repairs every net is
# therefore estimated from its global route, and the extracted parasitics
# of the untouched nets are read again over that estimate, from a copy of
# the SPEF without the touched nets. repair_timing itself cannot work on
# that mix: given global-route parasitics it estimates every net again from
# them (a trial on run 19 read -7.0 ps of hold on the mix, repaired to
# +4.2 ps on its own estimate, and -17.3 ps on the mix after it). The mix
# serves the report below and the choice of hold buffers to remove, and the
# second round repairs what is left on extracted parasitics.
proc spef_without { spef nets copy } {
  set skip [dict create]
  foreach name $nets {
    dict set skip [string map {\\ ""} $name] 1
  }
  set names [dict create]
  set in [open $spef]
  set out [open $copy w]
  set section ""
  set keep 1
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { [string match "\**" $line] } {
      set word [lindex [split $line] 0]
      if { $word eq "*NAME_MAP" } {
        set section map
      } elseif { $word eq "*D_NET" } {
        set section nets
        set id [lindex [split $line] 1]
        set name [expr { [dict exists $names $id] ? [dict get $names $id] : $id }]
        set keep [expr { ![dict exists $skip [string map {\\ ""} $name]] }]
        if { !$keep } {
          incr dropped
        }
      } elseif { $section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> id name] } {
        dict set names $id $name
      } elseif { $section eq "map" } {
        set section ""
      }
    }
    if { $keep } {
      puts $out $line
    }
    if { !$keep && $word eq "*END" } {
      set keep 1
    }
  }
  close $in
  close $out
  puts "ECO parasitics: $dropped touched nets estimated from global routes, the rest from [file tail $spef]"
  return $copy
}

proc eco_estimate { touched } {
  estimate_parasitics -global_routing
  set copy [spef_without $::env(ECO_SPEF) $touched $::env(RESULTS_DIR)/eco_untouched.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $copy
  }
  file delete $copy
}

set touched [eco_legalize_and_route $block $before]
eco_estimate $touched
eco_slack "global route"

# HOLD BUFFERS THAT COST SETUP
# A hold buffer of this round on a path that now misses the setup margin is
# removed where hold without it, estimated as its slack less the buffer's
# own delay, stays at ECO_HOLD_FLOOR ps (default 3). Run 19 kept three such
# buffers on sts_ready, whose hold stood at +8.1 ps without them. Sign-off
# extracts with the same rules, and the partition's fast view carries its
# early arcs, so a few ps are enough there.
set hold_floor [expr { [env_var_exists_and_non_empty ECO_HOLD_FLOOR] ? $::env(ECO_HOLD_FLOOR) : 3 }]
set removable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] || ![string match hold* $name] } {
    continue
  }
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if { $output eq "" || $input eq "" || [get_property $output slack_max] >= $setup_margin } {
    continue
  }
  set without [hold_without $name]
  if { $without eq "" } {
    continue
  }
  puts [format "ECO hold buffer %s: setup %.1f ps, hold %.1f ps, %.1f ps without it" \
    $name [get_property $output slack_max] [get_property $output slack_min] $without]
  if { $without >= $hold_floor } {
    lappend removable $name
  }
}
if { [llength $removable] > 0 } {
  global_route -start_incremental
  # remove_buffers refuses hold buffers in this session (RSZ-0097, seen in
  # the hold trim's trial on run 22), and the line below once said that
  # they were removed all the same.
  set removed {}
  foreach name $removable {
    if { [unbuffer $block $name] } {
      lappend removed $name
    }
  }
  puts "ECO hold buffers removed: [join $removed {, }] ([llength $removed] of [llength $removable])"
  set touched [eco_legalize_and_route $block $before]
  eco_estimate $touched
  eco_slack "global route, hold buffers removed"
}

# HOLD MEND
# The hold repair times the nets of its new buffers by wire load. On run
# 22's second round that read +10.0 ps on the bus input fb_in_data[274],
# whose register an ECO clock buffer clocks 47 ps after the mean, where the
# global route read -4.4 ps and the extraction -4.8 ps, and a third round
# did no better (-6.6 ps on the global route). Each register input that
# still misses ECO_HOLD_MEND ps (default 5) on the global-route estimate
# therefore gets one more buffer at the pin, where setup has 30 ps to spare
# beyond the margin, and the estimate is taken again, at most four times.
set mend_target [expr { [env_var_exists_and_non_empty ECO_HOLD_MEND] ? $::env(ECO_HOLD_MEND) : 5 }]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  # The register inputs and the partitions' inputs, by their own hold
  # slack: run 24's first round crashed in sta (signal 11 in Path::vertex)
  # reading the endpoints of the paths that find_timing_paths gave here.
  set ends {}
  set inputs [all_registers -data_pins]
  foreach partition [get_cells -filter "ref_name == output_channel"] {
    lappend inputs {*}[get_pins -of_objects $partition -filter "direction == input"]
  }
  foreach end $inputs {
    set hold [get_property $end slack_min]
    if { ![string is double -strict $hold] || $hold >= $mend_target } {
      continue
    }
    set setup [get_property $end slack_max]
    if { [string is double -strict $setup] && $setup < $setup_margin + 30 } {
      puts [format "ECO hold mend %d: %s keeps %.1f ps of hold, setup %.1f ps leaves no room" \
        $pass [get_full_name $end] $hold $setup]
      continue
    }
    lappend ends $end
  }
  if { [llength $ends] == 0 } {
    break
  }
  global_route -start_incremental
  foreach end $ends {
    lassign [pin_centre $end] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $end] -load_pins [list $end] \
      -location [list [ord::dbu_to_microns [expr { round($x) }]] [ord::dbu_to_microns [expr { round($y) }]]] \
      -buffer_name hold_mend -net_name hold_mend_net
  }
  puts "ECO hold mend $pass: [llength $ends] register inputs get a buffer"
  set touched [eco_legalize_and_route $block $before]
  eco_estimate $touched
  eco_slack "global route, hold mend $pass"
}

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The router can stop with DRT-1231 (a pin without access point) on a net
# that no edit touched, as in run 19's first round (a scan enable pin in
# the raster tracker). The wires of the nets that the log names are then
# destroyed as well, and the router runs again, at most three more times.
proc unreachable_pins { } {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

set route_attempt 1
while { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                   -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$route_args -verbose 1 } route_error] } {
  set pins [unreachable_pins]
  if { $route_attempt > 3 || ![string match *DRT-1231* $route_error] || ![llength $pins] } {
    error "ECO: detailed route failed: $route_error"
  }
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts "ECO route attempt $route_attempt: $pin has no access point, wires of [$net getName] destroyed"
    }
  }
  incr route_attempt
}
if { ![design_is_routed] } {
  error "ECO: design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# SLACK AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
eco_parasitics $::env(RESULTS_DIR)/6_eco.spef
eco_slack after
release_partition_budgets
eco_slack "after, through the views"
