# The select's constraints without the 15-cycle hold multiplier, so hold on
# the 16-cycle paths is checked at edge 15 instead of edge 0.
# Expected: FAIL hold FF
# Expected: not at edge 0 alone
# Expected: CHECK FAIL select_timing FF
set pix_period 841.7
set bus_period 1000

# CASE ANALYSIS
# Scan test is off: clock gates follow their enables and the SRAMs are used.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is left free, so its change is timed from the broadcast
# register to every partition.

source [file join [file dirname [info script]] .. .. constraints splitter_core clocks.sdc]

# SCAN PORTS
# The scan ports keep their budgets here too. The scan input pins of the
# stitched flops keep their setup arcs with scan_en low, so a false path
# from scan_in would leave the first flop of each chain unconstrained.

# CLOCK CROSSINGS
# No functional data crosses between pix_clk and bus_clk. The top's scan
# chains do, from pix_clk flops through their lockup latches into bus_clk
# flops, on which they end, and are timed in shift, where both ports carry
# the tester's clock. Here those paths get a bound of one pixel period and
# no hold check. They exist only once the chains are stitched in the
# layout, so a netlist from before stitching gets neither exception.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    # Scan paths only, bounded to one period of the launching clock
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks bus_clk]
    # Scan paths only, hold checked in shift
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks bus_clk]
}

# BIST SELECT
# The last broadcast stations drive the select to the partition pins, one
# flop for the west partitions and one for the east. Synthesis names each
# after the port that it drives (part_mbist_en[0] and [2]).
set select_registers [get_cells -quiet {u_broadcast/part_mbist_en*}]
set select_pins [get_pins -quiet u_channel*/mbist_en]
set collar {u_channel*/u_line_buffer/u_collar*}
set chip_enables [get_cells -quiet "$collar/sram_ce*"]
set sram_inputs [get_cells -quiet [list "$collar/sram_we*" "$collar/sram_address*" "$collar/sram_write_data*"]]
set read_checks [get_cells -quiet "$collar/check_read*"]
set clear_checks [get_cells -quiet "$collar/check_clear*"]
set hold_nets [get_nets -quiet u_channel*/sram_hold]
foreach {group objects} [list "select register" $select_registers "partition select pin" $select_pins \
                             "chip enable register" $chip_enables "SRAM input register" $sram_inputs \
                             "read check register" $read_checks "clear check register" $clear_checks \
                             "sram_hold net" $hold_nets] {
    if {[llength $objects] == 0} {
        error "select.sdc: no $group matches"
    }
}

# The select gets 16 cycles to the collar registers, and hold stays at the
# launching edge (edge 0). The partition's change detector holds every chip
# enable low at edges 1 to 16 through sram_hold, by the select against
# select_seen at edge 1 and by hold_count after it. The collar's assertion
# that sram_ce stays low for 16 cycles after a change of the select is the
# proof. Meanwhile sram_we, sram_address and sram_write_data may take either
# select, since the macro ignores them and every later write loads its own
# data, and sram_ce and check_read are forced low by sram_hold. check_clear
# meets no clear operation in the window: the controller sends one 16
# cycles after the select rises, and close to a fall only on an abort in the
# clear cycle, whose report ignores the results.
set_multicycle_path 16 -setup -from $select_registers -through $select_pins \
    -to [concat $chip_enables $sram_inputs $read_checks $clear_checks]

# The hold at edge 1 is the comparison in sram_hold alone, so paths from the
# select through sram_hold keep one cycle. They tie with the 16-cycle
# exception in priority, and the timer takes the tighter one.
set_multicycle_path 1 -setup -from $select_registers -through $select_pins \
    -through $hold_nets -to [concat $chip_enables $read_checks]
set_multicycle_path 0 -hold -from $select_registers -through $select_pins \
    -through $hold_nets -to [concat $chip_enables $read_checks]

# select_seen and hold_count keep one cycle, since they must see the change
# at edge 1. So does the enable of the compare clock gate: a late enable can
# clip a pulse of the compare clock, and after an abort the compare pipeline
# still holds reads in flight.
