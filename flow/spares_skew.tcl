# LOAD
# One corner a session, on the layout's extracted wires.
foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LEAVES
# Skew is the spread of the late rising clock arrival over a leaf's register pins, the spare flops among them
# where the layout has them.
set file [open $::env(SKEW_LEAVES)]
set lines [split [string trim [read $file]] \n]
close $file
set out [open $::env(SKEW_REPORT) w]
puts $out "leaf sinks first_ps last_ps skew_ps"
foreach line $lines {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock net $name is not in the layout"
    }
    set early 1e9
    set late -1e9
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at $pin"
        }
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock net $name has no sinks"
    }
    puts $out [format "%s %d %.1f %.1f %.1f" $name $sinks $early $late [expr {$late - $early}]]
}
close $out
puts "Skew of [llength $lines] leaves written to $::env(SKEW_REPORT)"
