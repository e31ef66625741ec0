# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built,
# so the constraints are read again after every change of the tree.
proc read_constraints {} {
    set ::clock_tree_built 1
    source $::env(TOP_CONSTRAINTS)
}

proc report_tree {} {
    report_clock_skew
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}

# GLOBAL ROUTES
# The taps are balanced and timing is repaired on global routes. On placement estimates the long wires of the
# tree read up to 20 ps earlier than they came out routed.
proc route_and_estimate {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# A change to the clock nets is routed at once, because a net whose pins change loses its parasitics.
proc rerouted {script} {
    global_route -start_incremental
    uplevel 1 $script
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# The flow sources this file inside a procedure, so the values that the procedures below share are global.
global corners bank_delay delay_masters

set_wire_rc -clock -layer M5
route_and_estimate
read_constraints
report_tree

# BANK INSERTION DELAY
source [file join [file dirname [info script]] clock_groups.tcl]
set corners $::env(CORNERS)
set bank_delay [dict create]
foreach corner $corners {
    dict set bank_delay $corner [bank_insertion_delay $corner]
}

# DELAYS
# Delay buffers go in front of a group of clock sinks, at the tap. A delay of the smallest buffer is about 12 ps
# fast and 15 to 23 ps slow, more in RVT and less in SLVT, while the trees of the taps carry long wires that are
# as slow at both corners. So the three flavours are mixed: the count of each is the one that brings the group
# closest to its target at the worse corner, from the delay of one buffer of each kind measured in place.
set delay_masters [lmap flavour {R L SL} {[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour}]

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay buffers at a tap that stands in a station's fence join the fence, so that legalizing leaves them beside
# the tap.
proc add_delay {name loads near master} {
    set block [ord::get_db_block]
    set input [[lindex $loads 0] getNet]
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation {*}[$near getLocation]
    $delay setPlacementStatus PLACED
    if {[$near getGroup] ne "NULL"} {
        [$near getGroup] addInst $delay
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $output
    move_loads $loads $output
    return $delay
}

proc remove_delay {delay} {
    set output [[$delay findITerm Y] getNet]
    set input [[$delay findITerm A] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    move_loads $loads $input
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
}

proc best_mix {steps gaps} {
    set best_worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    set best {0 0 0}
    for {set r 0} {$r <= 24} {incr r} {
        for {set l 0} {$r + $l <= 24} {incr l} {
            for {set sl 0} {$r + $l + $sl <= 24} {incr sl} {
                set worst 0.0
                set i 0
                foreach gap $gaps {
                    set added [expr {$r * [lindex $steps 0 $i] + $l * [lindex $steps 1 $i] \
                        + $sl * [lindex $steps 2 $i]}]
                    set worst [expr {max($worst, abs($gap - $added))}]
                    incr i
                }
                if {$worst < $best_worst} {
                    set best_worst $worst
                    set best [list $r $l $sl]
                }
            }
        }
    }
    return $best
}

proc build_chain {name loads near mix} {
    global delay_masters
    set delays {}
    foreach number $mix master $delay_masters {
        for {set k 0} {$k < $number} {incr k} {
            set delay [add_delay ${name}_delay_[llength $delays] $loads $near $master]
            set loads [list [$delay findITerm A]]
            lappend delays $delay
        }
    }
    return $delays
}

# The measure is a command that returns the group's arrivals by corner. Two buffers are put in place in front of
# the group. The one next to the group, driven by the other, gives the delay of a stage of each flavour within a
# chain, and the pair gives what the chain's first stage adds on top, since it takes the slow edge of the wire
# that fed the group. The chain of the best mix is then built, and its flavours are changed one buffer at a time
# for as long as that brings the group closer to its target.
proc pin_delay {inst corner} {
    set name [$inst getName]
    return [expr {[arrival [get_pins $name/Y] $corner] - [arrival [get_pins $name/A] $corner]}]
}

proc delay_group {name loads near measure targets} {
    global delay_masters corners
    set arrivals [{*}$measure]

    rerouted {
        set inner [add_delay ${name}_probe_0 $loads $near [lindex $delay_masters 0]]
        set outer [add_delay ${name}_probe_1 [list [$inner findITerm A]] $near [lindex $delay_masters 0]]
    }
    set pair [{*}$measure]
    set steps {}
    foreach master $delay_masters {
        $inner swapMaster $master
        lappend steps [lmap corner $corners {pin_delay $inner $corner}]
    }
    $inner swapMaster [lindex $delay_masters 0]
    rerouted {
        remove_delay $outer
        remove_delay $inner
    }
    set i 0
    set gaps [lmap corner $corners {
        set entry [expr {[dict get $pair $corner] - [dict get $arrivals $corner] - 2 * [lindex $steps 0 $i]}]
        set gap [expr {[dict get $targets $corner] - [dict get $arrivals $corner] - $entry}]
        incr i
        set gap
    }]

    set mix [best_mix $steps $gaps]
    set delays {}
    if {$mix ne {0 0 0}} {
        rerouted {
            set delays [build_chain $name $loads $near $mix]
        }
    }
    set trial [{*}$measure]
    if {[worst_gap $targets $trial] >= [worst_gap $targets $arrivals] && [llength $delays]} {
        rerouted {
            foreach delay [lreverse $delays] {
                remove_delay $delay
            }
        }
        set delays {}
        set trial $arrivals
    }

    while {[llength $delays]} {
        set best ""
        set best_worst [worst_gap $targets $trial]
        foreach delay $delays {
            set master [$delay getMaster]
            foreach other $delay_masters {
                if {$other eq $master} continue
                $delay swapMaster $other
                set swapped [{*}$measure]
                if {[worst_gap $targets $swapped] < $best_worst} {
                    set best [list $delay $other]
                    set best_worst [worst_gap $targets $swapped]
                    set best_trial $swapped
                }
            }
            $delay swapMaster $master
        }
        if {$best eq ""} break
        [lindex $best 0] swapMaster [lindex $best 1]
        set trial $best_trial
    }
    return [list [llength $delays] $trial]
}

proc choose_master {inst masters measure targets} {
    set best [$inst getMaster]
    set arrivals [{*}$measure]
    foreach master $masters {
        $inst swapMaster $master
        set trial [{*}$measure]
        if {[worst_gap $targets $trial] < [worst_gap $targets $arrivals]} {
            set best $master
            set arrivals $trial
        }
    }
    $inst swapMaster $best
    return $arrivals
}

# GROUPS
# Each tap drives its tree and, in a column, a branch buffer in front of the column's two banks, so that the banks
# and the registers can be timed apart.
set block [ord::get_db_block]
set groups [dict create]
foreach net [$block getNets] {
    if {![regexp {^clk_tap_(\d+|south|centre|north)$} [$net getName] -> group]} continue
    set tap_buffer [[$net getFirstOutput] getInst]
    set roots {}
    set bank_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend bank_pins $iterm
        } else {
            lappend roots $iterm
        }
    }
    dict set groups $group tap $tap_buffer
    dict set groups $group roots $roots
    dict set groups $group registers [tap_registers $net]
    if {[llength $bank_pins]} {
        set branch [odb::dbInst_create $block [$tap_buffer getMaster] clk_banks_${group}_buffer]
        $branch setLocation {*}[$tap_buffer getLocation]
        $branch setPlacementStatus PLACED
        [$branch findITerm A] connect $net
        set banks_net [odb::dbNet_create $block clk_banks_$group]
        $banks_net setSigType CLOCK
        [$branch findITerm Y] connect $banks_net
        move_loads $bank_pins $banks_net
        dict set groups $group branch $branch
        dict set groups $group banks [lmap iterm $bank_pins {get_pins "[[$iterm getInst] getName]/clk"}]
    }
}
detailed_placement
route_and_estimate

proc register_arrivals {pins} {
    global corners
    set found [dict create]
    foreach corner $corners {
        dict set found $corner [mean_arrival $pins $corner]
    }
    return $found
}

proc bank_arrivals {pins} {
    global corners bank_delay
    set found [dict create]
    foreach corner $corners {
        dict set found $corner [mean_arrival $pins $corner [dict get $bank_delay $corner]]
    }
    return $found
}

# BANKS AGAINST REGISTERS
# In each column the branch buffer takes the size and flavour that bring the banks closest to the registers,
# and the earlier of the two is then delayed to meet the other.
set branch_masters {}
foreach size {x4f x6f x8 x12f x16f} {
    foreach flavour {R L SL} {
        lappend branch_masters [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$flavour]
    }
}
dict for {group parts} $groups {
    if {![dict exists $parts banks]} continue
    set tap [dict get $parts tap]
    set registers [register_arrivals [dict get $parts registers]]
    set banks [choose_master [dict get $parts branch] $branch_masters \
        [list bank_arrivals [dict get $parts banks]] $registers]
    set early_banks 0
    foreach corner $corners {
        if {[dict get $banks $corner] < [dict get $registers $corner]} {
            incr early_banks
        }
    }
    if {2 * $early_banks >= [llength $corners]} {
        lassign [delay_group clk_banks_$group [list [[dict get $parts branch] findITerm A]] $tap \
            [list bank_arrivals [dict get $parts banks]] $registers] count banks
        set side banks
    } else {
        lassign [delay_group clk_tree_$group [dict get $parts roots] $tap \
            [list register_arrivals [dict get $parts registers]] $banks] count registers
        set side registers
    }
    puts [format "Tap %s: branch %s, %d delay buffers on the %s; banks %s; registers %s" $group \
        [[[dict get $parts branch] getMaster] getName] $count $side [format_arrivals $banks] \
        [format_arrivals $registers]]
}

# TAP BALANCE
# The trees of the taps come out with different latencies. Every tap is delayed to meet the latest at both
# corners. A delay in front of a tap buffer moves all of its sinks alike, so a group is followed by the tap
# buffer's output alone.
proc shifted_arrivals {pin offsets} {
    global corners
    set found [dict create]
    foreach corner $corners {
        dict set found $corner [expr {[arrival $pin $corner] + [dict get $offsets $corner]}]
    }
    return $found
}

set latest [dict create]
dict for {group parts} $groups {
    set output [get_pins "[[dict get $parts tap] getName]/Y"]
    set offsets [dict create]
    foreach corner $corners {
        set mean [mean_arrival [dict get $parts registers] $corner]
        dict set offsets $corner [expr {$mean - [arrival $output $corner]}]
        if {![dict exists $latest $corner] || $mean > [dict get $latest $corner]} {
            dict set latest $corner $mean
        }
    }
    dict set groups $group offsets $offsets
}
dict for {group parts} $groups {
    set output [get_pins "[[dict get $parts tap] getName]/Y"]
    set measure [list shifted_arrivals $output [dict get $parts offsets]]
    set before [{*}$measure]
    set tap [dict get $parts tap]
    lassign [delay_group clk_tap_$group [list [$tap findITerm A]] $tap $measure $latest] count after
    puts [format "Tap %s: %d registers from %s to %s with %d delay buffers, against %s" $group \
        [llength [dict get $parts registers]] [format_arrivals $before] [format_arrivals $after] $count \
        [format_arrivals $latest]]
}
detailed_placement
route_and_estimate
read_constraints
report_tree

dict for {group parts} $groups {
    set registers [register_arrivals [dict get $parts registers]]
    set line [format "Tap %s now: registers %s" $group [format_arrivals $registers]]
    if {[dict exists $parts banks]} {
        append line [format "; banks %s" [format_arrivals [bank_arrivals [dict get $parts banks]]]]
    }
    puts $line
}

# SCAN PATHS
# The functional constraints hold scan_en low, which leaves the shift paths between neighbouring flops without a
# hold check. The case analysis is lifted for the flow, so that these paths get their hold buffers too.
unset_case_analysis [get_ports scan_en]

# REPAIR
# Repairs take their buffers from LVT and SLVT. An RVT buffer is two to two and a half times slower at the slow
# corner than at the fast one, against 1.7 to 1.8 times, and the hold buffers of the timestamp inputs, which have
# to stay inside the window between setup at the slow corner and hold at the fast one, filled it in RVT.
set_dont_use [get_lib_cells */BUFx*_ASAP7_75t_R]
source [file join [file dirname [info script]] data_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
route_and_estimate
report_tree
