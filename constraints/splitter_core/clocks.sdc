# PIXEL CLOCK
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# BUS CLOCK
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup [expr {0.03 * $bus_period}] [get_clocks bus_clk]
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

# scan chains, 30% of the period outside. Chains 0 to 3 are the top's own:
# each starts on pix_clk flops and ends, after its lockup latch, on bus_clk
# flops, so its scan_out counts from bus_clk. Chains 4 to 35 are the
# partitions' and stay on pix_clk at both ends.
set scan_share [expr {0.30 * $pix_period}]
set bus_scan_share [expr {0.30 * $bus_period}]
set_input_delay {*}$pixel_side -max $scan_share [get_ports scan_in*]
set_input_delay {*}$pixel_side -min 0 [get_ports scan_in*]
set top_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set partition_scan_names {}
for {set chain 4} {$chain < 36} {incr chain} {
    lappend partition_scan_names "scan_out\[$chain\]"
}
set partition_scan_out [get_ports $partition_scan_names]
set_output_delay {*}$bus_side -max $bus_scan_share $top_scan_out
set_output_delay {*}$bus_side -min 0 $top_scan_out
set_output_delay {*}$pixel_side -max $scan_share $partition_scan_out
set_output_delay {*}$pixel_side -min 0 $partition_scan_out

# ASYNCHRONOUS INPUTS
# pix_rst_n, bus_rst_n and mbist_en each feed only the first stage of a
# synchronizer. A bound of one period from the pin keeps that wire short, so
# the latencies in cycles hold.
set_input_delay -clock pix_clk 0 [get_ports {pix_rst_n mbist_en}]
set_input_delay -clock bus_clk 0 [get_ports bus_rst_n]

# One pixel period into the pix_clk synchronizers
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {pix_rst_n mbist_en}]
# No hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports {pix_rst_n mbist_en}]
# One bus period into the bus_clk synchronizer
set_max_delay $bus_period -ignore_clock_latency -from [get_ports bus_rst_n]
# No hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports bus_rst_n]
