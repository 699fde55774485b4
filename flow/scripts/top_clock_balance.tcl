# Levels the top's clock trees once the tree builder has run: first the
# leaves of the top's own registers, then the eight partition clock pins
# against those registers, then the register tree's root. top_cts.tcl
# sources it after the tree is built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Slow corner, rising edge, late. The search runs again after every change
# of the netlist.
proc clock_arrival { pin } {
  worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest 0.0
  while { [$paths has_next] } {
    set path [$paths next]
    set latest [expr { max($latest, [$path arrival]) }]
  }
  $paths finish
  return [expr { $latest * 1e12 }]
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# LONG CLOCK WIRES
# The tree builder's last level reaches the leaf buffers and the registers
# of spread groups (the broadcast registers beside each partition) over
# wires of 150 um and more. Routed, run 14 read 141 ps of clock-pin slew at
# the typical corner there, against 60 ps. Clock wires are buffered to at
# most TOP_CLOCK_WIRE_UM before the arrivals below are levelled.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_WIRE_UM)
estimate_parasitics -placement

set partitions [get_cells -filter "ref_name == output_channel"]
set partition_pins [get_pins -of_objects $partitions -filter "name == pix_clk"]
if { [llength $partition_pins] != 8 } {
  utl::error FLW 990 "expected 8 partition clock pins, found [llength $partition_pins]"
}

# The partition's insertion delay is the clock arrival at the register
# that its port budgets count from, midway between early and late at SS,
# so that the top's registers meet that register. Run 20 took the view's
# latest register instead (max_clock_tree_path, 231 ps against 183 ps),
# which clocked the top's registers after the partitions' reference and
# missed the output budgets' hold at FF by up to 31 ps.
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
set budget [read_partition_budget $::env(CHANNEL_VIEW_DIR)/output_channel_slow.budget]
set insertion [expr { ([dict get $budget early_latency] + [dict get $budget late_latency]) / 2.0 }]

# LEAF GROUPS
# A group is the set of the top's own registers on one clock net, keyed by
# that net's driver pin. Clock gates are left out: they pass the clock on
# to a group of their own, which would otherwise be delayed twice.
proc leaf_groups { clock partitions } {
  set names [lmap cell $partitions { get_full_name $cell }]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_full_name $cell] in $names || [string match "ICG*" [get_property $cell ref_name]] } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    dict lappend groups [get_full_name $driver] $pin
  }
  return $groups
}

proc group_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc register_mean { clock partitions } {
  set total 0.0
  set count 0
  dict for {driver pins} [leaf_groups $clock $partitions] {
    foreach pin $pins {
      set total [expr { $total + [clock_arrival $pin] }]
      incr count
    }
  }
  return [expr { $total / $count }]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# STRAY REGISTERS
# The top's registers lie in one strip along the spine, 400 um long and
# 50 um high. The tree builder splits that strip as if it were square, and
# its long-wire repair leaves a few registers alone on a buffer at the end
# of a long wire: in run 14 one east bus station register came 95 ps after
# every other bus_clk register. A group of fewer than leaf_min_group
# registers that comes more than 8 ps after the latest large group is moved
# onto the net of the nearest large group's driver.
# It runs again after the levelling below, which can leave a small group
# late when its neighbours' registers move off a shared net.
set ::leaf_min_group 8
set ::strays 0
set ::pruned 0

# A tree buffer whose last register has moved away drives nothing, and the
# extraction gives its net no parasitics. Such buffers are removed, and
# their drivers after them when those are left without loads too.
proc remove_unloaded { net_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 987 "net $net_name of a moved register not found in the database"
  }
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      utl::error FLW 989 "[$inst getName] ($master) drives nothing after the stray move and is no buffer"
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    utl::info FLW 988 "[$inst getName] ($master) drives nothing after the stray move, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::pruned
    set net $input_net
  }
}

proc move_strays { partitions } {
  foreach clock {pix_clk bus_clk} {
    set groups [leaf_groups $clock $partitions]
    set large [dict create]
    dict for {driver pins} $groups {
      if { [llength $pins] >= $::leaf_min_group } {
        dict set large $driver [group_mean $pins]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $large]]
    dict for {driver pins} $groups {
      if { [dict exists $large $driver] || [group_mean $pins] - $latest <= 8.0 } {
        continue
      }
      foreach pin $pins {
        set here [pin_location $pin]
        set best ""
        set best_distance 1e9
        dict for {candidate mean} $large {
          set d [distance $here [pin_location [get_pins $candidate]]]
          if { $d < $best_distance } {
            set best $candidate
            set best_distance $d
          }
        }
        set before [clock_arrival $pin]
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        disconnect_pin $net $pin
        connect_pin [get_nets -of_objects [get_pins $best]] $pin
        remove_unloaded $net_name
        estimate_parasitics -placement
        incr ::strays
        utl::info FLW 997 [format "%s: %s from %s (%.1f ps) to %s, %.1f um away, now %.1f ps" \
          $clock [get_full_name $pin] $driver $before $best $best_distance [clock_arrival $pin]]
      }
    }
  }
}
move_strays $partitions

# LEAF LEVELLING
# The tree's leaves spread from 654 to 741 ps at the slow corner in run 14,
# and the status registers behind sts_ready came 82 ps after the mean at
# the fast corner. Every group gets delay buffers between its driver and
# its registers, so that no other group moves, until its mean arrival is
# within 8 ps of the target: the latest large group's mean, fixed before
# the first buffer goes in. A delay cell adds at least leaf_step ps at the
# slow corner, so each pass inserts what the remaining gap needs at that
# rate, and the next pass, with the timing updated, adds what is missing.
# The delay cell is the tree's own leaf buffer, placed at the driver, since
# it takes over the driver's wires to the group's clock pins. (Placed at
# one register of a group spread along the spine, run 14's trial came out
# 120 ps late.)
set leaf_cell BUFx24_ASAP7_75t_L
set leaf_step 20.0
set leaf_buffers 0
foreach clock {pix_clk bus_clk} {
  set leaf_target ""
  foreach pass {1 2 3 4} {
    set groups [leaf_groups $clock $partitions]
    set means [dict create]
    set large {}
    dict for {driver pins} $groups {
      set mean [group_mean $pins]
      dict set means $driver $mean
      if { [llength $pins] >= $::leaf_min_group } {
        lappend large $mean
      }
    }
    if { $leaf_target eq "" } {
      set leaf_target [tcl::mathfunc::max {*}$large]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set moved 0
    dict for {driver mean} $means {
      if { $leaf_target - $mean <= 8.0 } {
        continue
      }
      set pins [dict get $groups $driver]
      set count [expr { min(12, max(1, int(($leaf_target - $mean) / $leaf_step))) }]
      for { set k 0 } { $k < $count } { incr k } {
        insert_buffer -buffer_cell $leaf_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location [pin_location [get_pins $driver]] -buffer_name clock_leaf_buffer -net_name clock_leaf_net
      }
      incr moved $count
    }
    estimate_parasitics -placement
    incr leaf_buffers $moved
    utl::info FLW 995 [format "%s pass %d: %d groups from %.1f to %.1f ps, target %.1f ps, %d delay buffers" \
      $clock $pass [dict size $groups] $earliest $latest $leaf_target $moved]
    if { $moved == 0 } {
      break
    }
  }
}

move_strays $partitions

# PARTITION PINS
# The tree builder drives the eight partition clock pins straight from one
# root over long wires, so the inner partitions came 140 to 180 ps before
# the outer ones. Each pin gets delay buffers beside it until it is within
# 10 ps of the target: the latest pin, or, where the top's registers are
# later, their mean less the partition's insertion delay, so that the
# partitions' flops meet the top's registers. Buffering one pin lightens
# the shared root net and moves the others, so the pins are levelled
# twice. Buffers and nets get different names. With the same stem, the
# SPEF reader took a net's nodes for a buffer's pins (STA-1652).
set delay_cell BUFx2_ASAP7_75t_L
set inserted 0

# The partition's view lumps its clock wire from the pin to its root buffer
# and the pin capacitances into one capacitance. Driven by the last delay
# buffer (BUFx2), that wire read 6 ps later at the fast corner in the top's
# timing than in the flat run (run 19), which hid hold at the partition's
# outputs. Each pin therefore gets a strong driver beside it first, and the
# delay buffers go in ahead of that driver.
set pin_driver_cell BUFx12f_ASAP7_75t_L
proc pin_driver_input { pin } {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}
foreach pin $partition_pins {
  insert_buffer -buffer_cell $pin_driver_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [pin_location $pin] -buffer_name clock_pin_driver -net_name clock_pin_net
}
estimate_parasitics -placement

foreach pass {1 2} {
  set latest 0.0
  foreach pin $partition_pins {
    set latest [expr { max($latest, [clock_arrival $pin]) }]
  }
  set pin_target [expr { max($latest, [register_mean pix_clk $partitions] - $insertion) }]
  foreach pin $partition_pins {
    set before [clock_arrival $pin]
    set step 0
    while { $pin_target - [clock_arrival $pin] > 10.0 && $step < 30 } {
      set driver_input [pin_driver_input $pin]
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $driver_input] -load_pins $driver_input \
        -location [pin_location $pin] -buffer_name clock_balance_buffer -net_name clock_balance_net
      estimate_parasitics -placement
      incr step
      incr inserted
    }
    utl::info FLW 991 [format "pass %d, %s: %.1f ps, %d delay buffers, now %.1f ps (target %.1f ps)" \
      $pass [get_full_name $pin] $before $step [clock_arrival $pin] $pin_target]
  }
}
set latest 0.0
foreach pin $partition_pins {
  set latest [expr { max($latest, [clock_arrival $pin]) }]
}

# REGISTER TREE
# Where the registers still come before the partitions' flops (the latest
# pin arrival plus the insertion delay of the partition's slow view), the
# root of the register tree gets buffers until their mean arrival is that.
set target [expr { $latest + $insertion }]
set root [get_nets pix_clk_regs]
set root_cell BUFx12f_ASAP7_75t_L
set before [register_mean pix_clk $partitions]
set step 0
while { $target - [register_mean pix_clk $partitions] > 5.0 && $step < 12 } {
  set loads [get_pins -of_objects $root -filter "direction == input"]
  insert_buffer -buffer_cell $root_cell -net $root -load_pins $loads \
    -location [pin_location [lindex $loads 0]] -buffer_name clock_root_buffer \
    -net_name clock_root_net
  estimate_parasitics -placement
  incr step
}
utl::info FLW 993 [format "registers: mean %.1f ps, target %.1f ps (%.1f + %.1f), %d root buffers, now %.1f ps" \
  $before $target $latest $insertion $step [register_mean pix_clk $partitions]]
utl::info FLW 994 "$inserted delay buffers at the partition clock pins"
utl::info FLW 996 "$leaf_buffers delay buffers between leaf drivers and their registers, $::strays stray registers moved, $::pruned buffers left without loads removed"
