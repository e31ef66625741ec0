# REPAIR AIM OF THE TIMESTAMP INPUTS
# Release 1.0's hook reads the constraints again on global routes. The repair then takes the ts_south inputs as
# changing 70 ps before the reference, which the 1,500 MHz top of release 1.4 measured between global routes and
# flat timing (run R27): its worst station 1 input read about +26 ps of hold on global routes and -53.2 ps flat on
# the extracted layout at the slow corner, since the flat timing takes the clock derates on the whole tree. Of the
# aims tried, 70 ps left flat hold met at both corners with the least setup lost. Sign-off and the final stages
# read the constraints as written.
#
# Release 1.4 also took the inputs 28 ps earlier for setup, because global routes read its long wires from the pins
# to station 1 that much slow. At 709 ps the hold repair fills that window with buffers instead: in release 1.5's
# first build each chain took 7 to 10 buffers, and read +6.9 ps of setup on global routes against -26 ps in the
# final report and -1.7 ps at sign-off after the repair after routing. The setup aim is therefore left out, so
# that the hold repair stops while the chains keep their setup as global routes read it.
source $::env(RELEASE_PRE_GLOBAL_ROUTE_TCL)
set_input_delay {*}$outside -min -70 [get_ports ts_south*]

# SLEW MARGIN ON GLOBAL ROUTES
# The repair on global routes keeps every slew 10% under the limit in release 1.0's settings. In the 1,500 MHz
# top two timestamp nets of about 156 um, from station 2 in the spine's centre to the buffers before station 3 at
# the north edge, then read 345 and 376 ps at the slow corner on the routed wires, against 320 ps (run R28). The
# repair on global routes takes a margin of 30%.
set ::env(SLEW_MARGIN) 30
