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
# bank's timing view, but the bank's registers lie elsewhere. Their mean arrival behind the clock pin, midway
# between early and late, is written beside each view when the bank's views are written. The middle of the view's
# earliest and latest clock tree paths served while every sink was a register, and fell 30 ps short at the slow
# corner once the SRAM clocks ran ahead.
proc bank_insertion_delay {corner} {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
        if {![string match *pce_bank* [file tail $lib_file]]} continue
        set clock_file [file rootname $lib_file].clock
        if {![file readable $clock_file]} {
            error "no register insertion delay $clock_file beside the bank's $corner view"
        }
        set file [open $clock_file]
        set text [read $file]
        close $file
        if {![regexp {registers (\d+) mean_arrival_ps ([0-9.]+)} $text -> count middle]} {
            error "cannot read the register insertion delay in $clock_file"
        }
        puts [format "Bank insertion delay, %s view: %d registers at %.1f ps" $corner $count $middle]
        return $middle
    }
    error "no view of pce_bank among the $corner libraries"
}
