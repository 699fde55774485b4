# PIXEL CLOCK
create_clock -name pix_clk -period 841.7 [get_ports pix_clk]
set_clock_uncertainty -setup 25.251 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# BUS CLOCK
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set pixel_side [at_mean_arrival pix_clk]
set bus_side [at_mean_arrival bus_clk]

# video input
set_input_delay {*}$pixel_side -max 340 [get_ports rx_*]
set_input_delay {*}$pixel_side -min 0 [get_ports rx_*]

# outputs 0 to 7
set_output_delay {*}$pixel_side -max 380 [get_ports tx*]
set_output_delay {*}$pixel_side -min 0 [get_ports tx*]

# Bits 36:30 of every output word are zero in every format and mode, and
# the partition drives them from a tie cell, so its timing view has no arc
# to them. The case analysis states that constant, so the timer does not
# take the ports for unconstrained endpoints.
foreach bit {30 31 32 33 34 35 36} {
    set_case_analysis 0 [get_pins u_channel*/vout_data\[$bit\]]
}

# status
set_input_delay {*}$pixel_side -max 460 [get_ports sts_ready]
set_input_delay {*}$pixel_side -min 0 [get_ports sts_ready]
set_output_delay {*}$pixel_side -max 460 [get_ports {sts_data* sts_valid}]
set_output_delay {*}$pixel_side -min 0 [get_ports {sts_data* sts_valid}]

# frame-buffer bus
set_input_delay {*}$bus_side -max 450 [get_ports fb_in_*]
set_input_delay {*}$bus_side -min 0 [get_ports fb_in_*]
set_output_delay {*}$bus_side -max 450 [get_ports fb_out_*]
set_output_delay {*}$bus_side -min 0 [get_ports fb_out_*]

# TEST PINS
# test_mode and scan_en are left free, so that the shift paths through the
# scan inputs get their hold repaired here too. Both are static in every
# sign-off mode, so they get the whole period.
set_input_delay {*}$pixel_side 0 [get_ports {test_mode scan_en}]
# Once the tree is built their delay counts from the pixel clock's mean
# arrival at the top's registers (about 800 ps), which the one-period bound
# on pixel-to-bus paths below does not allow for, so their setup into the
# bus stations is not timed here. They are held in every sign-off mode.
set_false_path -setup -from [get_ports {test_mode scan_en}] -to [get_clocks bus_clk]

# SCAN PORTS
# Scan ports carry data only at the tester's 100 MHz clock, in shift and
# capture, where 70% of its period is inside. The flow holds their setup to
# that bound and keeps their hold at 0, as in shift.
# The top's own chains 0 to 3 end on bus_clk flops, after their lockup
# latches, so their scan_out counts from bus_clk.
set_input_delay {*}$pixel_side 0 [get_ports scan_in*]
set partition_scan_names {}
for {set chain 4} {$chain < 36} {incr chain} {
    lappend partition_scan_names "scan_out\[$chain\]"
}
set_output_delay {*}$bus_side 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$pixel_side 0 [get_ports $partition_scan_names]
# Setup of the scan inputs to the tester's bound
set_max_delay 7000 -from [get_ports scan_in*]
# Setup of the scan outputs to the tester's bound
set_max_delay 7000 -to [get_ports scan_out*]

# BIST RESULTS
# The collars' results stay still from the last settle cycles of a BIST run
# to the end of its report, and the controller uses the registers that
# sample them only then (assertion in the BIST controller). The paths from
# the partitions' result pins to those registers therefore get two periods
# for setup. Hold keeps its single-cycle check.
# Two periods of setup from the partitions' BIST results
set_multicycle_path 2 -setup -through [get_pins u_channel*/mbist_result_*]
# Hold at the same edge as the single-cycle check
set_multicycle_path 1 -hold -through [get_pins u_channel*/mbist_result_*]

# ASYNCHRONOUS INPUTS
# pix_rst_n, bus_rst_n and mbist_en each feed only the first stage of a
# synchronizer. A bound of one period from the pin keeps that wire short, so
# the latencies in cycles hold.
set_input_delay -clock pix_clk 0 [get_ports {pix_rst_n mbist_en}]
set_input_delay -clock bus_clk 0 [get_ports bus_rst_n]

# One pixel period into the pix_clk synchronizers
set_max_delay 841.7 -ignore_clock_latency -from [get_ports {pix_rst_n mbist_en}]
# No hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports {pix_rst_n mbist_en}]
# One bus period into the bus_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports bus_rst_n]
# No hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports bus_rst_n]

# CLOCK CROSSINGS
# No functional data crosses between pix_clk and bus_clk. The top's scan
# chains do, through lockup latches, and test_mode and scan_en reach the bus
# stations. Those paths are timed in shift, where both ports carry the
# tester's clock. Here they get a bound of one period of the launching clock
# and no hold check.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks bus_clk]
# Scan and test paths only, hold checked in shift
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks bus_clk]
# The chains end on bus_clk flops and their scan_out counts from bus_clk,
# so no path runs from bus_clk to pix_clk.
