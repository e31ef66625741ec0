# INPUTS
foreach name {HANDOFF_LEVEL HANDOFF_TAG HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_REPORTS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL input_setting missing $name"
        exit 1
    }
}
set tag $env(HANDOFF_TAG)
foreach file [concat $env(HANDOFF_LIBERTY) $env(HANDOFF_NETLIST) $env(HANDOFF_SPEF) $env(HANDOFF_SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL input_file_$tag missing $file"
        exit 1
    }
}
file mkdir $env(HANDOFF_REPORTS)

# DESIGN
# One corner a session, as sign-off times it.
foreach lib $env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_verilog $env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $env(HANDOFF_LEVEL)]} {
    puts "FAIL link_$tag a cell of the netlist is in no Liberty file"
    exit 1
}
read_spef $env(HANDOFF_SPEF)

# A driver whose net has no load is never routed and has no parasitics. Every other driver must have them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} continue
    set pin [get_pins -quiet [string map {\\ {}} $line]]
    if {![llength $pin]} {
        incr missing
        continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
        incr missing
    }
}
if {$missing} {
    puts "FAIL parasitics_$tag $missing loaded drivers without parasitics"
    exit 1
}

# CONSTRAINTS
# The plain constraints alone, so nothing here defines the sign-off helper's procedures.
read_sdc $env(HANDOFF_SDC)
if {[llength [info commands at_mean_arrival]]} {
    puts "FAIL helper_$tag the constraints loaded the sign-off helper"
    exit 1
}
with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
    set file [open $env(HANDOFF_REPORTS)/${tag}_check_setup.rpt w]
    puts $file $gaps
    close $file
    puts "FAIL constraints_$tag check_setup reports gaps, see $env(HANDOFF_REPORTS)/${tag}_check_setup.rpt"
    exit 1
}

# SLACK
foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts "FAIL ${check}_$tag no_path"
        exit 1
    }
    lassign $worst slack from to
    puts [format "SLACK %s %s %.2f %s %s" $tag $check $slack $from $to]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 \
        > $env(HANDOFF_REPORTS)/${tag}_$check.rpt
}
# BLOCK CLOCK PINS
# The clock arrival at the clock pin of every hardened block, midway between early and late.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}
set arrivals {}
foreach block [get_cells -quiet *] {
    if {[get_property $block ref_name] ne "pce_bank"} continue
    set time [arrival [get_pins [get_full_name $block]/clk]]
    if {$time eq ""} {
        puts "FAIL arrival_$tag no rising clock arrival at [get_full_name $block]/clk"
        exit 1
    }
    lappend arrivals $time
}
if {[llength $arrivals]} {
    puts [format "CLOCK %s blocks %d, %.1f to %.1f" $tag [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "SESSION ENDED $tag"
