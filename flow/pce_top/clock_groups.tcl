# ARRIVALS
# An arrival is taken midway between early and late, at one corner, as for the mean clock arrival.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins corner {shift 0.0}} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins] + $shift}]
}

# The clock pins of the registers behind a clock net, through the buffers of the tree. Banks are left out.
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

proc worst_gap {targets arrivals} {
    set gap 0.0
    foreach corner [dict keys $targets] {
        set gap [expr {max($gap, abs([dict get $targets $corner] - [dict get $arrivals $corner]))}]
    }
    return $gap
}

proc format_arrivals {arrivals} {
    return [join [lmap {corner time} $arrivals {format "%s %.1f" $corner $time}] ", "]
}

# BANK INSERTION DELAY
# The tree builder starts each bank ahead of the top's registers on its tap by the late clock tree path of the
# bank's timing view, but the bank's registers lie between the view's early and late paths. Their mean is taken as
# the middle of the two at the sharpest slew: flat timing read the banks' registers 205 ps (slow) and 111 ps
# (fast) behind the clock pin, where that middle is 206 and 114 ps and the view's tables at the pin's slew give
# 217 and 120 ps.
proc bank_insertion_delay {corner} {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
        if {![string match *pce_bank* [file tail $lib_file]]} continue
        set file [open $lib_file]
        set text [read $file]
        close $file
        set start [string first {pin("clk")} $text]
        if {$start < 0} {
            error "no pin clk in $lib_file"
        }
        set end [string first {pin(} $text [expr {$start + 1}]]
        set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set delays {}
        foreach kind {min max} {
            if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\[,\"\]" $pin -> delay]} {
                error "no ${kind}_clock_tree_path on pin clk in $lib_file"
            }
            lappend delays $delay
        }
        lassign $delays early late
        set middle [expr {($early + $late) / 2}]
        puts [format "Bank insertion delay, %s view: %.1f to %.1f ps, registers at %.1f ps" $corner $early $late \
            $middle]
        return $middle
    }
    error "no view of pce_bank among the $corner libraries"
}
