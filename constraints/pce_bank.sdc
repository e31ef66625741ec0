# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is typical only, so it takes 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVAL
source [file join [file dirname [info script]] signoff_helper.tcl]
source $signoff_sdc_helper
set outside [at_mean_arrival clk]

# SEGMENT AND CONFIGURATION INPUTS
# The top's stations may change these at the bank's mean clock arrival, since at the fast corner the top's
# clock reaches its stations up to 19 ps ahead of the bank's registers.
set segment_inputs [get_ports {rst_n seg_* cfg_*}]
set_input_delay {*}$outside -max 450 $segment_inputs
set_input_delay {*}$outside -min 0 $segment_inputs

# ESTIMATE OUTPUT
# est_valid selects every multiplexer of its station in the top, so it leaves the top 450 ps.
set_output_delay {*}$outside -max 300 [get_ports est_data*]
set_output_delay {*}$outside -max 450 [get_ports est_valid]
# The bank holds its estimates for 10 ps after its mean arrival, the margin that the top's station needs.
set_output_delay {*}$outside -min -10 [get_ports est_*]

# SCAN
# The top spends up to 1,000 ps of the 5,000 ps shift period between its own scan ports and the farthest bank.
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
# The top's scan ports reach the first banks of each row with little wire, so scan_in may change 20 ps before
# the bank's mean arrival.
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
# The top's shift paths from scan_out are short, so the bank holds scan_out for 25 ps after its mean arrival.
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
