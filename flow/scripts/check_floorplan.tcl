source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB).odb
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

proc verdict { rule ok detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc overlaps { a b margin } {
  return [expr { [$a xMin] < [$b xMax] + $margin && [$b xMin] < [$a xMax] + $margin
                 && [$a yMin] < [$b yMax] + $margin && [$b yMin] < [$a yMax] + $margin }]
}

# A case file from tests/cases changes the design in memory on purpose.
if { [env_var_or_empty CHECK_CASE] != "" } {
  puts "Applying case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

set macro_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macro_names [$inst getName]
  }
}
set macros [lmap name [lsort -dictionary $macro_names] { $block findInst $name }]

# TARGETS
# Utilization counts cells, taps and macros over the core. The routed
# partition must be within 2 points of 52%. Placement leaves room for the
# clock tree, hold buffers and repair, which add 8 to 24% of cell area, so
# at placement the band is 44% to 53%. Both levels have four chains of
# their own.
set chain_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
if { $level == "output_channel" } {
  set utilization_target 52.0
  if { [env_var_or_empty CHECK_STAGE] == "route" } {
    set utilization_band {50.0 54.0}
  } else {
    set utilization_band {44.0 53.0}
  }
  set routing_top M6
  set macro_count 4
} else {
  set routing_top M7
  set macro_count 8
}

# UTILIZATION
if { $level == "output_channel" } {
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER} } {
      continue
    }
    set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * $used / $core_area }]
  lassign $utilization_band low high
  verdict utilization [expr { $utilization >= $low && $utilization <= $high }] \
    [format "%.1f%% (target %.0f%%, band %.0f to %.0f%% at this stage)" $utilization $utilization_target $low $high]
}

# MACRO COUNT AND STATUS
verdict macro_count [expr { [llength $macros] == $macro_count }] \
  "[llength $macros] macros, $macro_count planned"
set unfixed {}
foreach inst $macros {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend unfixed [$inst getName]
  }
}
verdict macro_fixed [expr { [llength $unfixed] == 0 }] "unfixed: [llength $unfixed] $unfixed"

# MACRO ORIENTATION AND ORDER
if { $level == "output_channel" && [llength $macros] == 4 } {
  # Banks 0 to 3 west to east. R180 and MX put read data north, and turn
  # the pin edges of banks 0 and 1, and of banks 2 and 3, toward each other.
  set orientations [lmap inst $macros { $inst getOrient }]
  verdict macro_orientation [expr { $orientations == {R180 MX R180 MX} }] \
    "$orientations (planned R180 MX R180 MX)"

  set xs [lmap inst $macros { um [[$inst getBBox] xMin] }]
  set ys [lsort -unique [lmap inst $macros { um [[$inst getBBox] yMin] }]]
  verdict macro_order [expr { $xs == [lsort -real $xs] && [llength $ys] == 1 }] \
    "x $xs, y $ys"

  set west [[lindex $macros 0] getBBox]
  set east [[lindex $macros 3] getBBox]
  verdict macro_flush [expr { [$west xMin] == [$core xMin] && [$east xMax] == [$core xMax] }] \
    "outer macros at [um [$west xMin]] and [um [$east xMax]], core [um [$core xMin]] to [um [$core xMax]]"

  set band_middle [expr { ([um [$west yMin]] + [um [$west yMax]]) / 2.0 }]
  set core_middle [expr { ([um [$core yMin]] + [um [$core yMax]]) / 2.0 }]
  verdict macro_band [expr { abs($band_middle - $core_middle) <= 10.0 }] \
    [format "band centre %.2f um, core centre %.2f um (within 10 um)" $band_middle $core_middle]

  # The channels between facing pin edges hold the collars and hold buffers.
  set channels {}
  foreach {a b} {0 1 2 3} {
    set left [[lindex $macros $a] getBBox]
    set right [[lindex $macros $b] getBBox]
    lappend channels [um [expr { [$right xMin] - [$left xMax] }]]
  }
  verdict collar_channels [expr { [lindex [lsort -real $channels] 0] >= 14.0 }] \
    "$channels um (at least 14 um)"
}

if { $level == "splitter_core" && [llength $macros] == 8 } {
  # Partitions 0 to 3 in the north row in R0, partition k+4 mirrored (MX)
  # directly below partition k.
  set ok 1
  set detail {}
  foreach k {0 1 2 3} {
    set north [lindex $macros $k]
    set south [lindex $macros [expr { $k + 4 }]]
    set north_box [$north getBBox]
    set south_box [$south getBBox]
    if { [$north getOrient] != "R0" || [$south getOrient] != "MX"
         || [$north_box xMin] != [$south_box xMin] || [$north_box yMin] <= [$south_box yMax] } {
      set ok 0
    }
    lappend detail "[$north getName] [$north getOrient] over [$south getName] [$south getOrient]"
  }
  verdict macro_orientation $ok [join $detail ", "]

  set gaps {}
  foreach k {0 1 2} {
    set gap [expr { [[[lindex $macros [expr { $k + 1 }]] getBBox] xMin] - [[[lindex $macros $k] getBBox] xMax] }]
    lappend gaps [um $gap]
  }
  verdict partition_channels [expr { [lindex [lsort -real $gaps] end] <= 12.0 && [lindex [lsort -real $gaps] 0] > 0 }] \
    "$gaps um (at most 12 um)"
}

# KEEP-OUTS
# No row, and after detailed placement no cell, may lie within the halo of
# a macro. The halo is a flow setting and must not be zero.
set halo [ord::microns_to_dbu [env_var_or_empty MACRO_HALO]]
verdict halo_setting [expr { $halo > 0 }] "MACRO_HALO [env_var_or_empty MACRO_HALO] um"

set row_hits 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    if { [overlaps $row_box [$inst getBBox] [expr { $halo - 1 }]] } {
      incr row_hits
    }
  }
}
verdict halo_rows [expr { $row_hits == 0 }] "$row_hits row segments inside a macro halo"

if { [env_var_or_empty CHECK_STAGE] in {detail route} } {
  set cell_hits {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    foreach macro $macros {
      if { [overlaps [$inst getBBox] [$macro getBBox] [expr { $halo - 1 }]] } {
        lappend cell_hits [$inst getName]
      }
    }
  }
  verdict halo_cells [expr { [llength $cell_hits] == 0 }] \
    "[llength $cell_hits] cells inside a macro halo [lrange $cell_hits 0 4]"
}

# PIN SIDES
proc pin_side { bterm } {
  global die_lx die_ly die_ux die_uy
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set lx [um [$box xMin]]
      set ly [um [$box yMin]]
      set ux [um [$box xMax]]
      set uy [um [$box yMax]]
      if { $ly <= $die_ly } {
        lappend sides south
      } elseif { $uy >= $die_uy } {
        lappend sides north
      } elseif { $lx <= $die_lx } {
        lappend sides west
      } elseif { $ux >= $die_ux } {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if { [llength $sides] == 0 } {
    return unplaced
  }
  return [lindex [lsort -unique $sides] 0]
}

proc pin_centre_x { bterm } {
  set box [$bterm getBBox]
  return [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }]
}

proc planned_side { level name } {
  if { $level == "output_channel" } {
    if { [string match vout_* $name] } {
      return north
    }
    return south
  }
  if { [regexp {^tx([0-7])_} $name -> output] } {
    return [expr { $output < 4 ? "north" : "south" }]
  }
  if { [regexp {^(sts_|fb_out_)} $name] } {
    return east
  }
  # Inputs, scan, test, clocks and resets, the partitions' scan bits too
  return west
}

set wrong {}
set sides_seen {}
set pin_layers {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend signal_pins $bterm
  set name [$bterm getName]
  set side [pin_side $bterm]
  set planned [planned_side $level $name]
  dict incr sides_seen $side
  if { $side != $planned } {
    lappend wrong "$name $side (planned $planned)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
verdict pin_sides [expr { [llength $wrong] == 0 }] \
  "[dict get $sides_seen] [llength $wrong] misplaced [lrange $wrong 0 4]"

if { $level == "output_channel" } {
  # Each group sits in the middle half of its edge.
  set width [expr { $die_ux - $die_lx }]
  set outside {}
  foreach bterm $signal_pins {
    set x [pin_centre_x $bterm]
    if { $x < $die_lx + 0.25 * $width || $x > $die_ux - 0.25 * $width } {
      lappend outside [$bterm getName]
    }
  }
  verdict pin_middle [expr { [llength $outside] == 0 }] \
    "[llength $outside] pins outside the middle half of their edge [lrange $outside 0 4]"
} else {
  # Each north or south output pin stands over or under the partition pin
  # that drives it, within 0.2 um. Port and hold buffers are traced through,
  # up to 16 of them, since the ECO can leave chains of four or more there.
  set offsets 0
  set checked 0
  foreach bterm $signal_pins {
    if { ![regexp {^tx[0-7]_} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set source NULL
    for { set hop 0 } { $hop < 16 && $source == "NULL" && $net != "NULL" } { incr hop } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] getType] == "BLOCK" } {
        set source $driver
      } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    incr checked
    if { $source == "NULL" } {
      incr offsets
      continue
    }
    set box [$source getBBox]
    set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }]
    if { abs($x - [pin_centre_x $bterm]) > 0.2 } {
      incr offsets
    }
  }
  verdict pin_alignment [expr { $checked > 0 && $offsets == 0 }] \
    "$offsets of $checked output pins not found over or under their partition pin"

  # The west and east pins lie within the spine, between the two rows of
  # partitions.
  set south_top 0
  set north_bottom 1e9
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$macro getOrient] == "MX" } {
      set south_top [expr { max($south_top, [um [$box yMax]]) }]
    } else {
      set north_bottom [expr { min($north_bottom, [um [$box yMin]]) }]
    }
  }
  set beyond {}
  set sided 0
  foreach bterm $signal_pins {
    if { [pin_side $bterm] ni {west east} } {
      continue
    }
    incr sided
    set box [$bterm getBBox]
    if { [um [$box yMin]] <= $south_top || [um [$box yMax]] >= $north_bottom } {
      lappend beyond [$bterm getName]
    }
  }
  verdict pin_span [expr { $sided > 0 && [llength $beyond] == 0 }] \
    "[llength $beyond] of $sided west and east pins outside the spine, y $south_top to $north_bottom [lrange $beyond 0 4]"
}

# ROUTING LAYERS
# Routed wires are judged by sign-off's routing check, so here only the
# setting and the pin layers are held to the plan.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $routing_top]
set setting [env_var_or_empty MAX_ROUTING_LAYER]
verdict routing_setting [expr { $setting == $routing_top }] \
  "MAX_ROUTING_LAYER '$setting' (planned $routing_top)"
set high {}
dict for {layer count} $pin_layers {
  if { [[$tech findLayer $layer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
    lappend high "$layer $count"
  }
}
verdict pin_layers [expr { [llength $high] == 0 }] \
  "pins by layer [dict get $pin_layers], none above $routing_top"

# SCAN CHAINS
# A chain runs from scan_in[k] through the SI pins of scan flops, and
# through buffers, inverters and lockup latches, to scan_out[k].
proc next_scan_flop { net visited } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      return $inst
    }
    if { [regexp {^(BUF|INV|HB|DHL|DLL)} $master] && [lsearch -exact $visited [$inst getName]] < 0 } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set found [next_scan_flop [$out getNet] [concat $visited [$inst getName]]]
          if { $found != "NULL" } {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

set lengths {}
set unstitched {}
foreach port_name $chain_ports {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend unstitched $port_name
    continue
  }
  set length 0
  set seen {}
  set flop [next_scan_flop [$bterm getNet] {}]
  while { $flop != "NULL" && [lsearch -exact $seen [$flop getName]] < 0 } {
    lappend seen [$flop getName]
    incr length
    set output [$flop findITerm QN]
    if { [$output getNet] == "NULL" } {
      break
    }
    set flop [next_scan_flop [$output getNet] {}]
  }
  if { $length == 0 || ($flop != "NULL" && [lsearch -exact $seen [$flop getName]] >= 0) } {
    lappend unstitched $port_name
  } else {
    lappend lengths $length
  }
}

set scan_stage [env_var_or_empty SCAN_STAGE]
if { [llength $unstitched] > 0 } {
  set detail "not stitched: $unstitched"
  if { $scan_stage == "pre-scan" } {
    puts [format "NOTE  %-22s %s (stage declared pre-scan)" scan_chains $detail]
  } else {
    verdict scan_chains 0 $detail
  }
} else {
  set longest [lindex [lsort -integer $lengths] end]
  set shortest [lindex [lsort -integer $lengths] 0]
  set balanced [expr { $shortest >= 0.9 * $longest }]
  verdict scan_chains [expr { [llength $lengths] == 4 && $balanced }] \
    "[llength $lengths] chains, lengths $lengths (each within 10% of $longest)"
}

# VERDICT
if { $failures > 0 } {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
