# LOAD
# The layout after ECO 1 is timed on its extracted wires at both corners, as the final report of the top does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_RESULTS)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO1_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

proc slack {pin delay corner} {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $delay -scene $corner \
        -format end -digits 4]
    if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> value]} {
        error "no $delay check at $pin at the $corner corner"
    }
    return $value
}

# NEW PATHS
# The ends of the new paths are the D pins of the changed registers and the scan inputs of the new flops and
# of the flops behind them.
set ends {}
set file [open $::env(ECO1_CONES)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "target"} {
        lappend ends "[lindex $line 1]/D"
        if {[lindex $line 3]} {
            set flop [$block findInst [lindex $line 1]]
            lappend ends "[lindex $line 1]/SI"
            set nets [list [[$flop findITerm QN] getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    set name [[$iterm getInst] getName]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend ends "$name/SI"
                    } elseif {[string match eco1_hold_* $name] && [$iterm isInputSignal]} {
                        lappend nets [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
            }
        }
    }
}
close $file

set worst_setup 1e9
set worst_hold 1e9
foreach pin [lsort -unique $ends] {
    set setup [slack $pin max slow]
    set hold [expr {min([slack $pin min fast], [slack $pin min slow])}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "New path to %s: setup %.1f, hold %.1f" $pin $setup $hold]
}
puts [format "New paths: %d ends, worst setup %.1f ps, worst hold %.1f ps" [llength [lsort -unique $ends]] \
    $worst_setup $worst_hold]

# WHOLE LAYOUT
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$worst_setup < 0 || $worst_hold < 0} {
    error "a new path fails on the extracted wires"
}
