# CLOCK TRIM
# The taps were balanced on global routes, but the routed arms and delay chains of the taps read up to 30 ps apart
# between the router's extraction and sign-off's. So the routed tree is trimmed on the wires as sign-off extracts
# them. Only the threshold voltage of the tree's own buffers changes (RVT, LVT or SLVT of the same cell), which
# leaves every pin and wire where it is: the chains and buffers of each tap are moved toward the mean arrival of
# the top's registers at both corners, and then each column's banks toward its registers.

# The flow sources this file inside a procedure, so the values that the procedures below share are global.
global corners bank_delay
set corners $::env(CORNERS)
foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_TRIM_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_groups.tcl]

# The other flavours of a buffer, or none for a cell of one flavour.
proc flavours {inst} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base]} {
        return {}
    }
    return [lmap flavour {R L SL} {[ord::get_db] findMaster $base$flavour}]
}

# GROUPS
# A tap's registers follow its tap buffer's output, so each tap is timed at that pin with the mean offset of its
# registers. Its trim takes the buffers in front of that pin that serve this tap alone.
set block [ord::get_db_block]
set arms {south clk_south_arm_buffer centre clk_middle_buffer north clk_north_arm_buffer}
set taps [dict create]
foreach net [$block getNets] {
    if {![regexp {^clk_tap_(\d+|south|centre|north)$} [$net getName] -> group]} continue
    set tap [[$net getFirstOutput] getInst]
    set registers [tap_registers $net]
    set output [get_pins "[$tap getName]/Y"]
    set offsets [dict create]
    foreach corner $corners {
        dict set offsets $corner [expr {[mean_arrival $registers $corner] - [arrival $output $corner]}]
    }
    set buffers [list $tap]
    foreach inst [$block getInsts] {
        if {[regexp "^clk_tap_${group}_delay_\\d+\$" [$inst getName]]} {
            lappend buffers $inst
        }
    }
    if {[dict exists $arms $group]} {
        lappend buffers [$block findInst [dict get $arms $group]]
    }
    dict set taps $group [dict create output $output offsets $offsets count [llength $registers] buffers $buffers]
}

proc tap_arrivals {parts} {
    set found [dict create]
    foreach corner $::corners {
        dict set found $corner [expr {[arrival [dict get $parts output] $corner] \
            + [dict get $parts offsets $corner]}]
    }
    return $found
}

proc register_mean {taps} {
    set found [dict create]
    foreach corner $::corners {
        set total 0.0
        set count 0
        dict for {group parts} $taps {
            set total [expr {$total + [dict get $parts count] * [dict get [tap_arrivals $parts] $corner]}]
            incr count [dict get $parts count]
        }
        dict set found $corner [expr {$total / $count}]
    }
    return $found
}

# Each round takes the one change of flavour, over all taps, that brings a tap closest to the mean.
proc trim_taps {taps} {
    set swaps 0
    while {1} {
        set target [register_mean $taps]
        set best ""
        set best_gain 0.5
        dict for {group parts} $taps {
            set before [worst_gap $target [tap_arrivals $parts]]
            foreach inst [dict get $parts buffers] {
                set master [$inst getMaster]
                foreach other [flavours $inst] {
                    if {$other eq $master} continue
                    $inst swapMaster $other
                    set gain [expr {$before - [worst_gap $target [tap_arrivals $parts]]}]
                    if {$gain > $best_gain} {
                        set best [list $inst $other]
                        set best_gain $gain
                    }
                }
                $inst swapMaster $master
            }
        }
        if {$best eq ""} {
            return $swaps
        }
        [lindex $best 0] swapMaster [lindex $best 1]
        incr swaps
    }
}

set before [dict map {group parts} $taps {tap_arrivals $parts}]
set mean_before [register_mean $taps]
set swaps [trim_taps $taps]
set mean_after [register_mean $taps]
puts [format "Clock trim: %d changes of flavour; mean of the registers %s, now %s" $swaps \
    [format_arrivals $mean_before] [format_arrivals $mean_after]]
dict for {group parts} $taps {
    puts [format "Tap %s: %s, now %s" $group [format_arrivals [dict get $before $group]] \
        [format_arrivals [tap_arrivals $parts]]]
}

# BANKS
# The banks' registers are taken at the middle of the view's early and late clock tree paths, as for the
# balance after the tree, and moved toward the registers of their column.
set bank_delay [dict create]
foreach corner $corners {
    dict set bank_delay $corner [bank_insertion_delay $corner]
}

proc bank_times {pins} {
    set found [dict create]
    foreach corner $::corners {
        dict set found $corner [mean_arrival $pins $corner [dict get $::bank_delay $corner]]
    }
    return $found
}

dict for {group parts} $taps {
    set net [$block findNet clk_banks_$group]
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/clk"]
        }
    }
    set buffers [list [[$net getFirstOutput] getInst]]
    foreach inst [$block getInsts] {
        if {[regexp "^clk_banks_${group}_delay_\\d+\$" [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set registers [tap_arrivals $parts]
    set start [bank_times $pins]
    while {1} {
        set gap [worst_gap $registers [bank_times $pins]]
        set best ""
        foreach inst $buffers {
            set master [$inst getMaster]
            foreach other [flavours $inst] {
                if {$other eq $master} continue
                $inst swapMaster $other
                if {[worst_gap $registers [bank_times $pins]] < $gap - 0.5} {
                    set best [list $inst $other]
                    set gap [worst_gap $registers [bank_times $pins]]
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} break
        [lindex $best 0] swapMaster [lindex $best 1]
    }
    puts [format "Banks %s: %s, now %s, against registers %s" $group [format_arrivals $start] \
        [format_arrivals [bank_times $pins]] [format_arrivals $registers]]
}
