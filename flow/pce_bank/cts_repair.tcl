# CONSTRAINTS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built,
# so the constraints are read again here.
set ::clock_tree_built 1
source $::env(BANK_CONSTRAINTS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup and hold at both corners, against the tree as built.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
