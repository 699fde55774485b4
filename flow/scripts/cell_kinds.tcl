# Placed cells of a database by kind, from the names that synthesis and each
# OpenROAD step give the cells they add. Resized cells keep their names.
read_db $::env(KINDS_DB)
set block [ord::get_db_block]

# Name patterns of the added cells, below any hierarchy prefix
set kinds {
  tree          {clkbuf_* clkload* clock_leaf_buffer* clock_balance_buffer* eco_clock_buffer*
                 clock_pin_driver* clock_root_buffer* delaybuf_*}
  port_buffer   {input* output* scan_out_driver_*}
  design_repair {place* wire* load_slew* max_length* fanout*}
  setup_repair  {rebuffer* split* clone* gain* sizeup*}
  hold_buffer   {hold*}
  lockup        {scan_lockup_*}
}

set counts [dict create partition 0 physical 0 synthesized 0 scan_flop 0]
foreach {kind patterns} $kinds {
  dict set counts $kind 0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set leaf [lindex [split [$inst getName] /] end]
  if { [$master getType] == "BLOCK" } {
    dict incr counts partition
    continue
  }
  if { [regexp {^(FILLER|TAP|PHY_EDGE|DECAP)} [$inst getName]] || [string match *TAPCELL* $master_name]
       || [string match FILLER* $master_name] || [string match DECAP* $master_name] } {
    dict incr counts physical
    continue
  }
  set found ""
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if { [string match $pattern $leaf] && [regexp {[0-9_]} $leaf] } {
        set found $kind
        break
      }
    }
    if { $found != "" } {
      break
    }
  }
  # repair_timing names a cloned gate after the original, with a suffix
  if { $found == "" && [regexp {^_[0-9]+__[0-9]+$} $leaf] } {
    set found setup_repair
  }
  # Repair buffers on a clock net (long clock wires) belong to the tree
  if { $found == "design_repair" } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
        set found tree
      }
    }
  }
  if { $found != "" } {
    dict incr counts $found
  } elseif { [string match SDF* $master_name] } {
    dict incr counts scan_flop
  } elseif { [regexp {(^_[0-9]+_$)|\$|\[} $leaf] } {
    dict incr counts synthesized
  } else {
    lappend unknown [$inst getName]
  }
}

set placed 0
dict for {kind count} $counts {
  if { $kind ni {partition physical} } {
    incr placed $count
  }
  puts [format "KIND %-14s %6d" $kind $count]
}
puts [format "KIND %-14s %6d" placed $placed]
if { [llength $unknown] > 0 } {
  puts "ERROR [llength $unknown] cells of no known kind, first [lrange $unknown 0 4]"
  exit 1
}
