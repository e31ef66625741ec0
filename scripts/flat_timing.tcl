# RESULTS
set passed 0
set failed 0

proc item {ok name value} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name $value"
    } else {
        incr failed
        puts "FAIL $name $value"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF
        FLAT_BANK_SPEF FLAT_REPORTS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        item 0 input_setting "missing $name"
    }
}
if {$failed} finish

set tag $env(FLAT_MODE)_$env(FLAT_CORNER)
set setup_checked [expr {$env(FLAT_CORNER) eq "slow"}]
foreach file [concat $env(FLAT_LIBERTY) $env(FLAT_TOP_NETLIST) $env(FLAT_BANK_NETLIST) $env(FLAT_TOP_SPEF) \
        $env(FLAT_BANK_SPEF) $env(FLAT_SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        item 0 input_file_$tag "missing $file"
    }
}
if {$failed} finish
file mkdir $env(FLAT_REPORTS)

# LIBRARIES
# One corner is loaded in this session, because several corners in one session mix their clock latencies.
foreach lib $env(FLAT_LIBERTY) {
    read_liberty $lib
}

# NETLISTS
# No view of the bank is read, so every bank instance is linked as the bank's routed netlist.
read_verilog $env(FLAT_BANK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
if {![link_design -hier -no_black_boxes pce_top]} {
    item 0 link_$tag "a cell of the netlists is in no Liberty file"
    finish
}

set banks {}
set empty {}
foreach bank [get_cells *] {
    if {[get_property $bank ref_name] ne "pce_bank"} continue
    set name [get_full_name $bank]
    lappend banks $name
    set cells [llength [get_cells -quiet $name/*]]
    if {$cells == 0} {
        lappend empty $name
    }
}
item [expr {[llength $banks] == 8 && ![llength $empty]}] banks_linked_$tag \
    "[llength $banks]/8 as netlists, [llength $empty] empty"
if {$failed} finish

# PARASITICS
if {[catch {read_spef $env(FLAT_TOP_SPEF)} message]} {
    item 0 parasitics_$tag "top: $message"
    finish
}
foreach bank $banks {
    if {[catch {read_spef -path $bank $env(FLAT_BANK_SPEF)} message]} {
        item 0 parasitics_$tag "$bank: $message"
        finish
    }
}

# A driver whose net has no load is never routed, so it has no parasitics and no timing. Every other driver
# must have them in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set floating 0
set missing {}
set parsed 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr parsed
        if {$partial ne "" && $count > 0} {
            lappend missing "$count partial"
        }
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $line]]
    if {![llength $pin]} {
        lappend missing "unparsed:$line"
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        lappend missing [get_full_name $pin]
    } else {
        incr floating
    }
}
set summary "[llength $missing] loaded drivers without parasitics, $floating floating outputs"
item [expr {$parsed == 2 && ![llength $missing]}] parasitics_$tag [string trim "$summary [lrange $missing 0 4]"]

# CONSTRAINTS
# The constraints are read against the built tree, so the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The register that the port delays count from, with its clock arrival, is reported for the record.
set reference [dict get [at_mean_arrival clk] -reference_pin]
puts [format "INFO reference_register_%s %s %.1fps" $tag [get_full_name $reference] \
    [get_property $reference arrival_max_rise]]

with_output_to_variable gaps {check_setup -verbose}
set file [open $env(FLAT_REPORTS)/${tag}_check_setup.rpt w]
puts $file $gaps
close $file
set warnings [regexp -all -inline -line {^Warning: .*$} $gaps]
item [expr {[string trim $gaps] eq ""}] constraints_$tag \
    [expr {[string trim $gaps] eq "" ? "clean" : [join [lrange $warnings 0 2] " "]}]

# SLACK
proc number {command pattern} {
    with_output_to_variable text {eval $command}
    if {[regexp $pattern $text -> value] && [string is double -strict $value]} {
        return $value
    }
    return ""
}

proc slack_item {name value} {
    if {$value eq ""} {
        item 0 $name unparsed
    } else {
        item [expr {$value >= 0}] $name [format %.1fps $value]
    }
}

proc worst {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

proc path_item {name found} {
    if {![llength $found]} {
        item 0 $name no_path
        return
    }
    lassign $found slack from to
    item [expr {$slack >= 0}] $name "[format %.1fps $slack] $from -> $to"
}

# Bank pins by their role. The clock and the scan pins are not registered at the bank's edge, so the scan
# paths are judged apart from the port registers'. Scan data moves only in shift mode, and the functional
# constraints keep only the hold checks of the scan ports, so scan setup is judged in shift mode alone.
proc bank_pins {bank direction scan} {
    set found {}
    foreach pin [get_pins -quiet -filter "direction == $direction" $bank/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk"} continue
        if {[string match scan_* $port] == $scan} {
            lappend found $pin
        }
    }
    return $found
}

# Start and end points of each level, so that the worst path inside the banks and the worst inside the top
# can be set against each level's own timing.
foreach level {bank top} {
    set starts($level) {}
    set ends($level) {}
}
foreach pin [all_registers -clock_pins] {
    set level [expr {[lindex [split [get_full_name $pin] /] 0] in $banks ? "bank" : "top"}]
    lappend starts($level) $pin
}
foreach pin [all_registers -data_pins] {
    set level [expr {[lindex [split [get_full_name $pin] /] 0] in $banks ? "bank" : "top"}]
    lappend ends($level) $pin
}
lappend starts(top) {*}[all_inputs -no_clocks]
lappend ends(top) {*}[all_outputs]

set checks {}
if {$setup_checked} {
    lappend checks setup max
}
lappend checks hold min

foreach {check side} $checks {
    slack_item ${check}_wns_$tag [number "report_worst_slack -$side -digits 3" {worst slack \S+ (\S+)}]
    slack_item ${check}_tns_$tag [number "report_tns -$side -digits 3" {tns \S+ (\S+)}]
    path_item ${check}_worst_$tag [worst -path_delay $side]
    path_item ${check}_inside_banks_$tag [worst -path_delay $side -from $starts(bank) -to $ends(bank)]
    path_item ${check}_inside_top_$tag [worst -path_delay $side -from $starts(top) -to $ends(top)]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $env(FLAT_REPORTS)/${tag}_$check.rpt

    # BANK BOUNDARIES
    set boundary $env(FLAT_REPORTS)/${tag}_${check}_boundary.rpt
    file delete $boundary
    set scan_in {}
    set scan_out {}
    foreach bank $banks {
        set index $bank
        regexp {^g_bank\[(\d+)\]} $bank -> index
        set into [bank_pins $bank input 0]
        set from [bank_pins $bank output 0]
        path_item ${check}_into_bank${index}_$tag [worst -path_delay $side -through $into]
        path_item ${check}_from_bank${index}_$tag [worst -path_delay $side -through $from]
        report_checks -path_delay $side -through $into -format full_clock_expanded -digits 1 >> $boundary
        report_checks -path_delay $side -through $from -format full_clock_expanded -digits 1 >> $boundary
        lappend scan_in {*}[bank_pins $bank input 1]
        lappend scan_out {*}[bank_pins $bank output 1]
    }
    if {$check eq "hold" || $env(FLAT_MODE) eq "shift"} {
        path_item ${check}_scan_into_banks_$tag [worst -path_delay $side -through $scan_in]
        path_item ${check}_scan_from_banks_$tag [worst -path_delay $side -through $scan_out]
    }
}

# TIMESTAMP STATIONS
# In functional mode, the terms of the worst timestamp path into station 1 and out of station 3, for the record.
# The port delays count from the reference register, so station 1's setup slack is the period less the
# uncertainty, the input delay and the setup time, plus station 1's clock arrival less the reference's, less the
# data path from the pin. The setup time is given as what the other terms leave, and so holds the common path
# pessimism removed. The port registers' clock arrivals are given against the reference's.
proc pin_arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    if {[string match */CLK [get_full_name $pin]]} {
        return $rise
    }
    set fall [get_property $pin arrival_${side}_fall]
    if {$side eq "max"} {
        return [expr {max($rise, $fall)}]
    }
    return [expr {min($rise, $fall)}]
}

proc station_terms {name check side through} {
    global tag reference
    set ends [find_timing_paths -path_delay $side -through $through -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        puts "INFO ${name}_${check}_$tag no_path"
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set early [expr {$side eq "max" ? "min" : "max"}]
    set late $side
    set period [get_property [get_clocks clk] period]
    if {[string match ts_south* $start]} {
        set register [file dirname $stop]
        set clock [pin_arrival [get_pins $register/CLK] $early]
        set ref [pin_arrival $reference $late]
        set data [expr {[pin_arrival [get_pins $stop] $late] - $ref - ($side eq "max" ? 390 : 0)}]
        set rest [expr {$side eq "max" ? $period - 25 - 390 + ($clock - $ref) - $data - $slack \
            : $data - ($clock - $ref) - 8 - $slack}]
        puts [format "INFO %s_%s_%s slack=%.1fps station_clock=%.1fps reference_clock=%.1fps\
            clock_offset=%+.1fps data_from_pin=%.1fps %s=%.1fps path=%s->%s" $name $check $tag $slack $clock $ref \
            [expr {$clock - $ref}] $data [expr {$side eq "max" ? "setup_time" : "hold_time"}] $rest $start $stop]
    } else {
        set register [file dirname $start]
        set clock [pin_arrival [get_pins $register/CLK] $late]
        set ref [pin_arrival $reference $early]
        set data [expr {[pin_arrival [get_ports $stop] $late] - $clock}]
        puts [format "INFO %s_%s_%s slack=%.1fps station_clock=%.1fps reference_clock=%.1fps\
            clock_offset=%+.1fps data_to_pin=%.1fps path=%s->%s" $name $check $tag $slack $clock $ref \
            [expr {$clock - $ref}] $data $start $stop]
    }
}

if {$env(FLAT_MODE) eq "func"} {
    set side [expr {$setup_checked ? "max" : "min"}]
    set check [expr {$setup_checked ? "setup" : "hold"}]
    station_terms timestamp_station1 $check $side [get_ports ts_south*]
    station_terms timestamp_station3 $check $side [get_ports ts_north*]

    # Port registers: the registers at the end of each path from a functional data input, and at the start of
    # each path to a functional data output.
    set ref [get_property $reference arrival_max_rise]
    set worst 0
    set worst_name ""
    set registers {}
    foreach end [find_timing_paths -path_delay $side -from [get_ports {in_* ts_south*}] -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend registers [file dirname [get_full_name [get_property $end endpoint]]]
    }
    foreach end [find_timing_paths -path_delay $side -to [get_ports {est_* ts_north*}] -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend registers [file dirname [get_full_name [get_property $end startpoint]]]
    }
    set registers [lsort -unique $registers]
    set count 0
    foreach register $registers {
        set pin [get_pins -quiet $register/CLK]
        if {![llength $pin]} continue
        set clock [get_property $pin arrival_max_rise]
        incr count
        if {abs($clock - $ref) > abs($worst)} {
            set worst [expr {$clock - $ref}]
            set worst_name $register
        }
    }
    puts [format "INFO port_register_skew_%s registers=%d worst=%+.1fps at %s" $tag $count $worst $worst_name]
}

finish
