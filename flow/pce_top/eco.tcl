# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

proc slack {pin delay corner} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scene $corner -format end \
        -digits 4]
    if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> value]} {
        error "no $delay check at $pin at the $corner corner"
    }
    return $value
}

proc flavours {inst} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
        return {}
    }
    return [lmap flavour {R L SL} {[ord::get_db] findMaster $base$flavour}]
}

# The buffers in front of a pin, back to the first that drives more than the next.
proc buffer_chain {pin} {
    set chain {}
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc worst_hold {pin} {
    return [expr {min([slack $pin min fast], [slack $pin min slow])}]
}

proc report_slack {label} {
    puts "$label"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_tns -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_slack "Before the repair"
set block [ord::get_db_block]
set swaps 0

# SETUP
# The ts_south inputs reach their registers through chains of hold buffers. A buffer of such a chain drives only
# the next, so a faster flavour changes the timing of its own endpoint alone. Each round takes the change that
# gains the most setup at the slow corner while hold at the fast corner keeps the floor. Sign-off read these
# paths about 1 ps worse in setup and 0.5 ps worse in hold, and the floor keeps 2 ps above its 8 ps of hold.
# The target is 30 ps, because the flat timing of both levels reads these inputs up to 20 ps worse: its mean
# clock arrival, which the port delays count from, also takes in the banks' registers (run R19).
set setup_target 30.0
set hold_floor 10.0
set ends {}
with_output_to_variable text {report_checks -path_delay max -scene slow -format end -digits 4 \
    -group_path_count 1000 -slack_max $setup_target}
foreach {-> pin} [regexp -all -inline {\n(\S+/\S+) \(} $text] {
    lappend ends $pin
}
foreach pin $ends {
    set chain [buffer_chain $pin]
    set setup [slack $pin max slow]
    set hold [slack $pin min fast]
    set start "setup $setup, hold $hold"
    while {$setup < $setup_target} {
        set best ""
        set best_setup $setup
        foreach inst $chain {
            set master [$inst getMaster]
            foreach other [flavours $inst] {
                if {$other eq $master} continue
                $inst swapMaster $other
                set trial_setup [slack $pin max slow]
                set trial_hold [slack $pin min fast]
                if {$trial_setup > $best_setup + 0.1 && $trial_hold >= $hold_floor} {
                    set best [list $inst $other]
                    set best_setup $trial_setup
                    set best_hold $trial_hold
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} break
        [lindex $best 0] swapMaster [lindex $best 1]
        set setup $best_setup
        set hold $best_hold
        incr swaps
    }
    puts [format "%s: %d buffers, %s, now setup %.1f, hold %.1f" $pin [llength $chain] $start $setup $hold]
}

# HOLD
# Where hold at either corner is under the floor, the same chains take slower flavours. Each round takes the
# change that gains the most hold at the worse corner while setup keeps the target. The ts_south registers sit
# late on their tap, and flat timing read their hold up to 6 ps worse than the top alone, so the floor keeps
# them positive there too.
set ends {}
foreach corner {fast slow} {
    with_output_to_variable text [list report_checks -path_delay min -scene $corner -format end -digits 4 \
        -group_path_count 1000 -slack_max $hold_floor]
    foreach {-> pin} [regexp -all -inline {\n(\S+/\S+) \(} $text] {
        lappend ends $pin
    }
}
foreach pin [lsort -unique $ends] {
    set chain [buffer_chain $pin]
    set setup [slack $pin max slow]
    set hold [worst_hold $pin]
    set start "setup $setup, hold $hold"
    while {$hold < $hold_floor} {
        set best ""
        set best_hold $hold
        foreach inst $chain {
            set master [$inst getMaster]
            foreach other [flavours $inst] {
                if {$other eq $master} continue
                $inst swapMaster $other
                set trial_setup [slack $pin max slow]
                set trial_hold [worst_hold $pin]
                if {$trial_hold > $best_hold + 0.1 && $trial_setup >= min($setup_target, $setup)} {
                    set best [list $inst $other]
                    set best_setup $trial_setup
                    set best_hold $trial_hold
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} break
        [lindex $best 0] swapMaster [lindex $best 1]
        set setup $best_setup
        set hold $best_hold
        incr swaps
    }
    puts [format "Hold at %s: %d buffers, %s, now setup %.1f, hold %.1f" $pin [llength $chain] $start $setup \
        $hold]
}

# SLEW
# A driver over the slew limit takes the fastest flavour of its cell.
set text ""
foreach corner $::env(CORNERS) {
    with_output_to_variable found {report_check_types -max_slew -violators -scene $corner}
    append text $found
}
foreach pin [lsort -unique [regexp -all -inline {\S+/\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]] {
    set net [[$block findITerm $pin] getNet]
    set driver [[$net getFirstOutput] getInst]
    set fastest [lindex [flavours $driver] end]
    if {$fastest ne "" && $fastest ne [$driver getMaster]} {
        puts "Slew at $pin: [$driver getName] from [[$driver getMaster] getName] to [$fastest getName]"
        $driver swapMaster $fastest
        incr swaps
    }
}

report_slack "After $swaps changes of flavour"

# OUTPUTS
# Every change above swaps a cell for another flavour of the same cell (RVT, LVT or SLVT), with the same outline
# and pins, so the wires and fill stand as routed and no routing step is run again.
set results $::env(ECO_RESULTS)
file mkdir $results
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
