# CLOCK
# Scan shift runs at 200 MHz in both grades.
create_clock -name clk -period 5000 [get_ports clk]

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pce_bank.sdc]
source [file join [file dirname [info script]] pce_bank_1500.sdc]
