# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built,
# so the constraints are read again after every change of the tree.
proc read_constraints {} {
    set ::clock_tree_built 1
    source $::env(TOP_CONSTRAINTS)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc report_tree {} {
    report_clock_skew
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}

read_constraints
report_tree

# TAP BALANCE
# The tree builder balances each tap's tree on its own, against the banks' insertion delay, but the trees come
# out with different latencies. Buffers are added at the input of each tap for as long as one of them brings the
# mean late arrival at the tap's registers closer to that of the latest tap. The three flavours of the smallest
# buffer give steps of about 20 to 35 ps.
proc tap_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins "[$inst getName]/CLK"]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[tap_registers [$output getNet]]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set delay_masters [lmap name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {[ord::get_db] findMaster $name}]
set taps {}
foreach net [$block getNets] {
    if {[regexp {^clk_tap_(\d+|centre)$} [$net getName]]} {
        dict set taps [$net getName] [tap_registers $net]
    }
}
set latest [tcl::mathfunc::max {*}[lmap pins [dict values $taps] {mean_arrival $pins}]]
dict for {tap pins} $taps {
    set tap_buffer [[[$block findNet $tap] getFirstOutput] getInst]
    set before [mean_arrival $pins]
    set arrival $before
    set count 0
    while {1} {
        set input [[$tap_buffer findITerm A] getNet]
        set delay [odb::dbInst_create $block [lindex $delay_masters 0] ${tap}_delay_$count]
        $delay setLocation {*}[$tap_buffer getLocation]
        $delay setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${tap}_delayed_$count]
        $output setSigType CLOCK
        [$tap_buffer findITerm A] disconnect
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $output
        [$tap_buffer findITerm A] connect $output
        set best ""
        foreach master $delay_masters {
            $delay swapMaster $master
            estimate_parasitics -placement
            set delayed [mean_arrival $pins]
            if {abs($latest - $delayed) < abs($latest - $arrival)} {
                set best $master
                set best_arrival $delayed
                set arrival $delayed
            }
        }
        if {$best eq ""} {
            [$tap_buffer findITerm A] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            [$tap_buffer findITerm A] connect $input
            estimate_parasitics -placement
            break
        }
        $delay swapMaster $best
        estimate_parasitics -placement
        incr count
    }
    puts [format "Tap %s: %d registers at %.1f ps, %d delay buffers, now %.1f ps against %.1f ps" $tap \
        [llength $pins] $before $count [mean_arrival $pins] $latest]
}
detailed_placement
read_constraints
report_tree

# SCAN PATHS
# The functional constraints hold scan_en low, which leaves the shift paths between neighbouring flops without a
# hold check. The case analysis is lifted for the flow, so that these paths get their hold buffers too.
unset_case_analysis [get_ports scan_en]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree
