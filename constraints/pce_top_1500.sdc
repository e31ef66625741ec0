# THE 1,500 MHz GRADE
# Read after the top's constraints of release 1.3. The port delays stay in picoseconds, since the neighbours' and
# the host's own logic and wires set them.

# RESET
# rst_n is bounded to one period of the grade from the pin. A path delay given again between the same points
# replaces the one before it.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
