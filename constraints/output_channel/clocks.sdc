# PIXEL CLOCK
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has only a typical view, so its own arcs and its setup and hold
# checks carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# The partition's timing views leave the driver and the load out:
# write_timing_model would count the driver into every arc and keep the
# load in its output tables, where the top adds its own load on top.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

# PORT BUDGETS
# Every pin gets 35% of the period inside the partition. The other 65% is
# the top's, counted from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]
set outside_share [expr {0.65 * $pix_period}]

# video input
set video_in [get_ports {vin_* pix_rst}]
set_input_delay {*}$outside -max $outside_share $video_in
set_input_delay {*}$outside -min 0 $video_in

# configuration
set_input_delay {*}$outside -max $outside_share [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# BIST commands and results
set bist_in [get_ports {mbist_en mbist_op* mbist_addr* mbist_data}]
set_input_delay {*}$outside -max $outside_share $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max $outside_share [get_ports mbist_result_*]
set_output_delay {*}$outside -min 0 [get_ports mbist_result_*]

# scan chains
set_input_delay {*}$outside -max $outside_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# video output
set_output_delay {*}$outside -max $outside_share [get_ports vout_*]
set_output_delay {*}$outside -min 0 [get_ports vout_*]
