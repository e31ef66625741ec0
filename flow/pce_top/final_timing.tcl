# The stock report reads the extracted wires once, for all corners. They are read again for each corner, and the
# constraints are read again against the routed tree, so that both corners are timed as sign-off times them.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

set report $::env(REPORTS_DIR)/6_timing.rpt
file delete $report
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -format slack_only -digits 1 >> $report
        report_checks -path_delay $side -corner $corner -group_path_count 3 -digits 1 \
            -fields {slew capacitance fanout} >> $report
    }
}
