# The port delays count from the mean clock arrival, which moves by a few picoseconds once the tree's wires are
# routed. The constraints are read again on global routes, so that the router's repair takes the register nearest
# the routed mean as its reference.
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

# As at the tree, the shift paths keep their hold checks in the flow.
unset_case_analysis [get_ports scan_en]

# Repairs keep to LVT and SLVT buffers, as at the tree.
set_dont_use [get_lib_cells */BUFx*_ASAP7_75t_R]
source [file join [file dirname [info script]] data_cells.tcl]

# The repair on global routes keeps an eighth of each slew limit in hand. On the long wires to the ts_north pins
# the routed slew came out 11% over the limit, where the global routes had read it under.
set ::env(SLEW_MARGIN) 12
