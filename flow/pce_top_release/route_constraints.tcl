# REPAIR AIMS OF THE TIMESTAMP INPUTS
# Release 1.0's hook reads the constraints again on global routes. The repair then aims the ts_south chains by
# what the 1,500 MHz top of release 1.4 measured between global routes and flat timing (run R27). Its worst
# station 1 input read +10.4 ps of setup and about +26 ps of hold on global routes, and flat on the extracted
# layout +38.2 ps of setup and -53.2 ps of hold at the slow corner: the global routes read these long wires 28 ps
# slow, and the flat timing takes the clock derates on the whole tree, so hold lost 79 ps. The flow alone
# therefore takes the inputs 28 ps earlier for setup and lets them change before the reference, so that the hold
# repair leaves these chains more than its margin. Of the aims tried, 70 ps before the reference left flat hold
# met at both corners with the least setup lost. Sign-off and the final stages read the constraints as written.
source $::env(RELEASE_PRE_GLOBAL_ROUTE_TCL)
set_input_delay {*}$outside -max [expr {390 - 28}] [get_ports ts_south*]
set_input_delay {*}$outside -min -70 [get_ports ts_south*]

# SLEW MARGIN ON GLOBAL ROUTES
# The repair on global routes keeps every slew 10% under the limit in release 1.0's settings. In the 1,500 MHz
# top two timestamp nets of about 156 um, from station 2 in the spine's centre to the buffers before station 3 at
# the north edge, then read 345 and 376 ps at the slow corner on the routed wires, against 320 ps (run R28). The
# repair on global routes takes a margin of 30%.
set ::env(SLEW_MARGIN) 30
