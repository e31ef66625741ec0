# Data paths keep off the clock inverters (CKINVDC). The project's scan chain check follows only buffers and
# plain inverters between scan flops, and timing-driven placement had put one on the path from a scan input.
set_dont_use [get_lib_cells */CKINVDC*]
