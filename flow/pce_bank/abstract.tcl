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

# REGISTER INSERTION DELAY
# The top starts each bank ahead of the registers on its tap by the mean clock arrival of the bank's registers,
# midway between early and late. The view's clock tree path tables give only the earliest and the latest sink,
# and the SRAM clocks, which run ahead of the registers, pull their middle 15 ps (fast) to 30 ps (slow) short.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
}
if {$count == 0} {
    error "no registers found for the insertion delay"
}
set file [open $env(VIEW_DIR)/pce_bank_$corner.clock w]
puts $file [format "registers %d mean_arrival_ps %.2f" $count [expr {$total / $count}]]
close $file
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/pce_bank.lef
}
