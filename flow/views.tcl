# The view of one corner of a routed level, in a session that has only that corner's libraries. Several corners
# in one session would give every view the slow clock-to-output.
set corner $env(VIEW_CORNER)
set name $env(VIEW_NAME)
foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $env(VIEW_DB)

# The views are written without the driving cell at the ports, which the model would count into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/$name.lef
}
