set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the register tree whose buffer stands
# nearest its clock pin. The pin sits at the SRAM's south end, far from the
# read-data flops, and a leaf net stretched up to it clocked the SRAM 50 ps
# after its collar. With CHANNEL_SRAM_CLOCK_TAP set to parent, the SRAM takes
# the net one buffer further up and is clocked that much earlier, which gives
# hold at its inputs and costs setup only on the SRAM paths.
# The leaf nets are found by walking down from the clock port through
# buffers only. A leaf picked by its buffer alone once lay below a clock
# gate, and equivalence caught the gated SRAM clock.
set tree_nets [list [[$block findBTerm pix_clk] getNet]]
set leaf_nets {}
for { set k 0 } { $k < [llength $tree_nets] } { incr k } {
  set net [lindex $tree_nets $k]
  set flops 0
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    set master [[$sink getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      set output [[$sink getInst] findITerm Y]
      if { [$output getNet] != "NULL" } {
        lappend tree_nets [$output getNet]
      }
    } elseif { [$master isSequential] && [[$sink getMTerm] getName] == "CLK"
               && ![string match ICG* [$master getName]] } {
      incr flops
    }
  }
  if { $flops > 0 } {
    dict set leaf_nets [$net getName] $net
  }
}

set tap [env_var_or_empty CHANNEL_SRAM_CLOCK_TAP]
foreach entry $::channel_sram_clock_pins {
  lassign $entry name old_net
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] ok pin_x pin_y

  set nearest NULL
  set best 1e12
  foreach net [dict values $leaf_nets] {
    lassign [[$net getFirstOutput] getAvgXY] ok x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $net
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 948 "no leaf net of the register tree found for $name"
  }

  set net $nearest
  if { $tap == "parent" } {
    set leaf_buffer [[$net getFirstOutput] getInst]
    set net [[$leaf_buffer findITerm A] getNet]
  }
  $clock_pin connect $net
  utl::info FLW 949 [format "%s/clk on %s (was %s), leaf buffer %.1f um away" \
    $name [$net getName] $old_net [ord::dbu_to_microns $best]]
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that the port delays count from the registers'
# mean clock arrival. SDC_FILE is unset at this stage, hence a name of our
# own.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_TREE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format end -digits 1
report_checks -path_delay min -scenes fast -format end -digits 1
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
  -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $sram_inputs -digits 1
