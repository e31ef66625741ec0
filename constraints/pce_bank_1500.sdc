# PORT BUDGETS OF THE 1,500 MHz GRADE
# Read after the bank's constraints of release 1.3, whose port delays it replaces where the grade's period split
# differs. A port delay given again without -add_delay replaces the one before it.

# ESTIMATE OUTPUT
# At 666 ps est_valid has 641 ps after the setup uncertainty. In release 1.3 the routed top needed the bank's
# est_valid 303.7 ps after the bank's mean arrival at its worst placement, so the top's side took 380.3 ps, and
# the bank's side took 144.7 ps of its 234 (+89.3 ps at sign-off). The top keeps 425 ps and the bank gets 216,
# as the plan derives them in its period split at the bank ports.
set_output_delay {*}$outside -max 425 [get_ports est_valid]
