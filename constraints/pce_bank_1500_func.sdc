# CLOCK
# The 1,500 MHz grade.
create_clock -name clk -period 666 [get_ports clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pce_bank.sdc]
source [file join [file dirname [info script]] pce_bank_1500.sdc]

# SCAN
# With scan_en held low no scan flop samples its scan input, so the scan ports carry no data in this mode. Their
# setup is not timed here, and their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
