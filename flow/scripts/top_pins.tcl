set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# OUTPUTS OVER THEIR PARTITIONS
# Output k's pins stand on M5 directly over (k < 4) or under (k >= 4) the
# partition pins that drive them.
set placed_outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^tx([0-7])_} $name -> output] } {
    continue
  }
  set source NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "output_channel" } {
      set source $iterm
    }
  }
  if { $source == "NULL" } {
    utl::error FLW 980 "$name is not driven by a partition pin"
  }
  set box [$source getBBox]
  set x [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0 }]
  set y [expr { $output < 4 ? $die_uy : $die_ly }]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
    -force_to_die_boundary
  incr placed_outputs
}

# SPINE
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "output_channel" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set south_top [expr { max($south_top, [ord::dbu_to_microns [$box yMax]]) }]
  } else {
    set north_bottom [expr { min($north_bottom, [ord::dbu_to_microns [$box yMin]]) }]
  }
}
set spine_centre [expr { ($south_top + $north_bottom) / 2.0 }]

# Slots lie on every fourth track of M4 and of M6, and the pins take the
# ones nearest the spine's centre. M6's pitch is the wider, so twice as many
# slots as pins are drawn before the nearest are chosen, else the outermost
# pins land on M6 beyond M4 slots left unused.
proc edge_slots { count centre } {
  set slots {}
  set k 0
  while { [llength $slots] < 2 * $count } {
    foreach {layer offset pitch} {M4 0.012 0.192 M6 0.016 0.256} {
      set track [expr { $pitch / 4.0 }]
      foreach sign {1 -1} {
        set y [expr { $centre + $sign * ($k * $pitch + $pitch / 2.0) }]
        set y [expr { $offset + round(($y - $offset) / $track) * $track }]
        lappend slots [list $y $layer [expr { abs($y - $centre) }]]
      }
    }
    incr k
  }
  set nearest [lrange [lsort -real -index 2 $slots] 0 [expr { $count - 1 }]]
  return [lsort -real -index 0 $nearest]
}

proc place_edge { names x centre low high } {
  set slots [edge_slots [llength $names] $centre]
  set span [list [lindex $slots 0 0] [lindex $slots end 0]]
  if { [lindex $span 0] <= $low || [lindex $span 1] >= $high } {
    utl::error FLW 979 "[llength $names] pins span y $span, beyond the spine from $low to $high"
  }
  foreach name $names slot $slots {
    lassign $slot y layer
    set width [expr { $layer == "M4" ? 0.024 : 0.032 }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] \
      -force_to_die_boundary
  }
}

# WEST AND EAST GROUPS
# Bus bits run in order from south to north, with the clocks, resets, test
# and scan pins in the middle of the west edge. The scan pins of the
# northern partitions stand north of the others and those of the southern
# partitions south, so that each chain's wires leave along its own side of
# the spine.
proc scan_partition { block name } {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "output_channel"
         && [regexp {u_channel([0-7])} [[$iterm getInst] getName] -> partition] } {
      return $partition
    }
  }
  return ""
}

set west_bus {}
set west_other {}
set west_north_scan {}
set west_south_scan {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || [regexp {^tx[0-7]_} $name] } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] in {FIRM LOCKED} } {
    continue
  }
  if { [regexp {^(sts_|fb_out_)} $name] } {
    lappend east $name
  } elseif { [string match fb_in_* $name] } {
    lappend west_bus $name
  } elseif { [regexp {^scan_(in|out)\[} $name] && [set partition [scan_partition $block $name]] != "" } {
    if { $partition < 4 } {
      lappend west_north_scan $name
    } else {
      lappend west_south_scan $name
    }
  } else {
    lappend west_other $name
  }
}
set west_bus [lsort -dictionary $west_bus]
set half [expr { [llength $west_bus] / 2 }]
set west [concat [lrange $west_bus 0 [expr { $half - 1 }]] [lsort -dictionary $west_south_scan] \
  [lsort -dictionary $west_other] [lsort -dictionary $west_north_scan] [lrange $west_bus $half end]]

set partition_scan [expr { [llength $west_north_scan] + [llength $west_south_scan] }]
if { $partition_scan != 64 } {
  utl::error FLW 978 "$partition_scan scan ports reach a partition pin directly, 64 expected"
}
place_edge $west $die_lx $spine_centre $south_top $north_bottom
place_edge [lsort -dictionary $east] $die_ux $spine_centre $south_top $north_bottom
utl::info FLW 981 [format "%d output pins over their partitions, %d west pins (%d partition scan pins) and %d east pins" \
  $placed_outputs [llength $west] $partition_scan [llength $east]]

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED} } {
    utl::error FLW 982 "pin [$bterm getName] is not placed"
  }
}
