# The view of one corner, in a session that has only that corner's libraries. Several corners in one session
# would give every view the slow clock-to-output.
set corner $env(VIEW_CORNER)
foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $env(RESULTS_DIR)/$env(VIEW_SOURCE)
set routed [string match 6_* $env(VIEW_SOURCE)]

# The views are written without the driving cell at the ports, which the model would count into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl

# The routed bank is timed on its extracted wires and its built tree, the placed bank on estimates.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pce_bank_$corner $env(VIEW_DIR)/pce_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/pce_bank.lef
}
