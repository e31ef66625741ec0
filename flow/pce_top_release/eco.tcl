# REPAIR AFTER ROUTING
# The ts_south inputs reach station 1 through chains of hold and input buffers, one chain a bit, and each chain
# must meet three checks: setup at the slow corner, hold at the slow corner and hold at the fast corner. Release
# 1.0's repair (flow/pce_top/eco.tcl) takes one hold floor for both corners, judged in the top's own view. In the
# 1,500 MHz top of release 1.4 that left flat hold at the slow corner 13.9 ps short (run R28): the flat timing
# counts the ports from a bank register, whose early arrival takes the 5% derate over the bank's own tree, and it
# read station 1's hold at the slow corner about 19.4 ps worse than the top's view, hold at the fast corner about
# 0.3 ps worse, and setup 4 to 15 ps better. Each chain therefore gets a floor for each check, in the top's view:
#   setup, slow corner   1.5 ps   the top's view in a session of one corner read 0.2 to 0.5 ps worse than here
#   hold, slow corner   20.5 ps   19.4 ps for the flat timing's reference, 1.1 ps of margin
#   hold, fast corner    3.5 ps
# With the 5% derates on both clock arrivals and on the data, the window (setup plus hold at the slow corner) is
# only 20 to 26 ps a chain, and it grows as the chain gets faster. So each round takes the change of flavour
# (RVT, LVT, SLVT), on one buffer of the chain or on its register, that most reduces the chain's shortfall (the
# sum of what each check lacks of its floor), the wider window deciding between equal shortfalls, until nothing
# is short or no change helps. A change of flavour keeps the cell's outline and pins, so the routing stands.

# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set floors [dict create {max slow} 1.5 {min slow} 20.5 {min fast} 3.5]

proc chain_slack {pin delay corner} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scene $corner -format end \
        -digits 4]
    if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> value]} {
        error "no $delay check at $pin at the $corner corner"
    }
    return $value
}

# The slack of each check, and the shortfall against the floors.
proc chain_checks {pin} {
    set checks {}
    dict for {check floor} $::floors {
        lassign $check delay corner
        lappend checks [chain_slack $pin $delay $corner]
    }
    return $checks
}

proc shortfall {checks} {
    set short 0.0
    foreach slack $checks floor [dict values $::floors] {
        set short [expr {$short + max(0.0, $floor - $slack)}]
    }
    return $short
}

# Among changes with the same shortfall, the one with the wider window at the slow corner (setup plus hold) wins,
# since a wider window is what lets a later change meet both floors.
proc score {checks} {
    return [expr {[shortfall $checks] - 0.01 * ([lindex $checks 0] + [lindex $checks 1])}]
}

proc other_flavours {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base]} {
        return {}
    }
    set found {}
    foreach flavour {R L SL} {
        set master [[ord::get_db] findMaster $base$flavour]
        if {$master ne "NULL" && [$master getName] ne $name} {
            lappend found $master
        }
    }
    return $found
}

# The buffers of a chain: from the register's D pin back to the port, each driving only the next. The register
# itself is a candidate too: its flavour sets its setup and hold times, whose sum narrows the window.
proc input_chain {pin} {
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

proc report_slack {label} {
    puts "$label"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_tns -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_slack "Before the repair"

# The station 1 register behind each ts_south port.
set ends {}
foreach port [get_ports ts_south*] {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path from [get_full_name $port]"
    }
    lappend ends [get_full_name [get_property $path endpoint]]
}

set changes 0
set still_short {}
foreach pin $ends {
    set chain [input_chain $pin]
    lappend chain [[[ord::get_db_block] findITerm $pin] getInst]
    set checks [chain_checks $pin]
    set short [shortfall $checks]
    set score [score $checks]
    set start $checks
    while {$short > 0.0} {
        set best ""
        foreach inst $chain {
            set master [$inst getMaster]
            foreach other [other_flavours $inst] {
                $inst swapMaster $other
                set trial [chain_checks $pin]
                set trial_score [score $trial]
                if {$trial_score < $score - 0.05} {
                    set best [list $inst $other]
                    set score $trial_score
                    set short [shortfall $trial]
                    set checks $trial
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} break
        [lindex $best 0] swapMaster [lindex $best 1]
        incr changes
    }
    if {$short > 0.0} {
        lappend still_short $pin
    }
    puts [format "%s: %d buffers, setup/hold slow/hold fast %s, now %s, short %.1f" $pin [llength $chain] \
        [join [lmap v $start {format %.1f $v}] /] [join [lmap v $checks {format %.1f $v}] /] $short]
}
puts "Chains still short of a floor: [llength $still_short] of [llength $ends]"

# SLEW
# A driver over the slew limit takes the fastest flavour of its cell.
set block [ord::get_db_block]
set text ""
foreach corner $::env(CORNERS) {
    with_output_to_variable found {report_check_types -max_slew -violators -scene $corner}
    append text $found
}
foreach pin [lsort -unique [regexp -all -inline {\S+/\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]] {
    set driver [[[$block findITerm $pin] getNet] getFirstOutput]
    set inst [$driver getInst]
    set fastest [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _SL]]
    if {$fastest ne "NULL" && $fastest ne [$inst getMaster]} {
        puts "Slew at $pin: [$inst getName] to [$fastest getName]"
        $inst swapMaster $fastest
        incr changes
    }
}

report_slack "After $changes changes of flavour"

# OUTPUTS
set results $::env(ECO_RESULTS)
file mkdir $results
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
