# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is typical only, so it takes 10% at every corner. The SRAMs are seen here only when the banks are
# read flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVAL
source [file join [file dirname [info script]] signoff_helper.tcl]
source $signoff_sdc_helper
set outside [at_mean_arrival clk]

# FRAME INPUT
set_input_delay {*}$outside -max 285 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# ESTIMATE OUTPUT
set_output_delay {*}$outside -max 355 [get_ports est_*]
set_output_delay {*}$outside -min 0 [get_ports est_*]

# TIMESTAMP BUS
set_input_delay {*}$outside -max 390 [get_ports ts_south*]
set_input_delay {*}$outside -min 0 [get_ports ts_south*]
set_output_delay {*}$outside -max 320 [get_ports ts_north*]
set_output_delay {*}$outside -min 0 [get_ports ts_north*]

# SCAN
set_input_delay {*}$outside -max 1500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizer, whose second stage retimes its release. It is
# bounded to one period from the pin and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
