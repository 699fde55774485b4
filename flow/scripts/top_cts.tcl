# CLOCK BUFFERS IN REGIONS
# The legalizer keeps cells out of a region unless they belong to its
# group, and the tree builder's buffers join none, so the leaf buffers of
# the bus stations and the BIST controller were legalized outside their
# registers' regions (run 19: clock-pin slew over the limit there until the
# ECO split the groups). A clock buffer whose loads all belong to one
# region's group joins that group, and one that stands outside the region
# moves to its loads' centre. Passes repeat until none joins, so that a
# chain of buffers follows its leaves in. It runs before the levelling,
# which then measures the buffers where they stay, and again after it for
# the levelling's own delay buffers.
proc join_clock_regions { } {
  set block [ord::get_db_block]
  set joined 0
  foreach pass {1 2 3 4 5 6} {
    set joined_now 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] } {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output $iterm
        }
      }
      if { $output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
        continue
      }
      set group ""
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load_group [[$iterm getInst] getGroup]
        if { $load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName]) } {
          set group ""
          break
        }
        set group $load_group
        set box [$iterm getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr loads
      }
      if { $group eq "" } {
        continue
      }
      $group addInst $inst
      set region [$group getRegion]
      lassign [$inst getLocation] x y
      set inside 0
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          set inside 1
        }
      }
      if { !$inside } {
        $inst setLocation [expr { round($sum_x / $loads) }] [expr { round($sum_y / $loads) }]
      }
      utl::info FLW 998 [format "clock buffer %s joins region %s (%d loads%s)" \
        [$inst getName] [$group getName] $loads [expr { $inside ? "" : ", moved to their centre" }]]
      incr joined_now
    }
    incr joined $joined_now
    if { $joined_now == 0 } {
      break
    }
  }
  utl::info FLW 999 "$joined clock buffers joined the regions of their loads"
}

# CLOCK BALANCE
join_clock_regions
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
join_clock_regions

# PORT BUDGETS
# The SDC's port budgets count from the mean clock arrival at the top's
# own registers, which exists only once the tree is built. The SDC is read
# again here, so that repair sees the budgets that sign-off applies.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# PARTITION BUDGETS
source $::env(FLOW_SCRIPTS)/top_budgets.tcl
annotate_partition_budgets

# REPAIR
# After the tree, hold is repaired to TOP_CTS_HOLD_MARGIN. Global routing
# repairs to HOLD_SLACK_MARGIN, and the routed top's ECO to its own margin
# with extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_CTS_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
