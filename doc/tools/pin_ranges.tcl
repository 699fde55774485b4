# PIN RANGES
# Prints, for each group of ports of a routed database, the edge, the
# layers, the span of the pin centres along the edge and the pin count, as
# the pin tables of the integration notes give them.
set database $::env(PIN_DB)
set level $::env(PIN_LEVEL)

switch -- $level {
  top {
    set groups {
      "west control" {pix_clk bus_clk pix_rst_n bus_rst_n rx_* mbist_en test_mode scan_en {scan_in\[[0-3]\]} {scan_out\[[0-3]\]}}
      "west bus" {fb_in_*}
      "east bus" {fb_out_*}
      "east status" {sts_*}
      "tx0" {tx0_*} "tx1" {tx1_*} "tx2" {tx2_*} "tx3" {tx3_*}
      "tx4" {tx4_*} "tx5" {tx5_*} "tx6" {tx6_*} "tx7" {tx7_*}
    }
    for { set p 0 } { $p < 8 } { incr p } {
      set first [expr { 4 * $p + 4 }]
      set bits {}
      for { set c 0 } { $c < 4 } { incr c } {
        lappend bits "scan_in\\\[[expr { $first + $c }]\\\]"
      }
      lappend groups "scan_in of u_channel$p" $bits
      set bits {}
      for { set c 0 } { $c < 4 } { incr c } {
        lappend bits "scan_out\\\[[expr { $first + $c }]\\\]"
      }
      lappend groups "scan_out of u_channel$p" $bits
    }
  }
  partition {
    set groups {
      "south" {pix_clk pix_rst vin_* cfg_* mbist_* test_mode scan_en scan_in* scan_out*}
      "north" {vout_*}
    }
  }
  default {
    puts "ERROR pin_ranges: level '$level' is neither top nor partition"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set signal_ports 0
set grouped {}
foreach {label patterns} $groups {
  set layers {}
  set edges {}
  set xs {}
  set ys {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set match 1
      }
    }
    if { !$match } {
      continue
    }
    if { [dict exists $grouped $name] } {
      puts "ERROR pin_ranges: $name in two groups"
      exit 1
    }
    dict set grouped $name 1
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        lappend xs $x
        lappend ys $y
        if { [$box xMin] <= [$die xMin] } {
          lappend edges west
        } elseif { [$box xMax] >= [$die xMax] } {
          lappend edges east
        } elseif { [$box yMin] <= [$die yMin] } {
          lappend edges south
        } elseif { [$box yMax] >= [$die yMax] } {
          lappend edges north
        } else {
          lappend edges inside
        }
      }
    }
  }
  if { $count == 0 } {
    puts "ERROR pin_ranges: no port matches group '$label'"
    exit 1
  }
  set edges [lsort -unique $edges]
  if { $edges in {west east} } {
    set span [format "y %.3f to %.3f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  } else {
    set span [format "x %.3f to %.3f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  puts [format "%-24s %-12s %-10s %-28s %d" $label [join $edges ,] [join [lsort -unique $layers] ,] $span $count]
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] == "SIGNAL" && ![dict exists $grouped [$bterm getName]] } {
    puts "ERROR pin_ranges: [$bterm getName] is in no group"
    exit 1
  }
}
puts "PIN RANGES [dict size $grouped] signal ports of $database"
