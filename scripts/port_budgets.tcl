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

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# INPUTS
foreach name {BUDGET_MODE BUDGET_CORNER BUDGET_CHECK BUDGET_GROUPS BUDGET_PORTS BUDGET_BANK_SDC BUDGET_SDC
        BUDGET_LIBERTY BUDGET_TOP_NETLIST BUDGET_BANK_NETLIST BUDGET_TOP_SPEF BUDGET_BANK_SPEF BUDGET_TOP_DEF
        BUDGET_BANK_DEF BUDGET_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        item 0 input_setting "missing $name"
    }
}
if {$failed} finish

set tag $env(BUDGET_MODE)_$env(BUDGET_CORNER)
set check $env(BUDGET_CHECK)
foreach file [concat $env(BUDGET_PORTS) $env(BUDGET_BANK_SDC) $env(BUDGET_SDC) $env(BUDGET_LIBERTY) \
        $env(BUDGET_TOP_NETLIST) $env(BUDGET_BANK_NETLIST) $env(BUDGET_TOP_SPEF) $env(BUDGET_BANK_SPEF) \
        $env(BUDGET_TOP_DEF) $env(BUDGET_BANK_DEF)] {
    if {![file readable $file] || [file size $file] == 0} {
        item 0 input_file_$tag "missing $file"
    }
}
if {$failed} finish

# Each extraction must be newer than its layout, and the top's layout newer than the bank it was built on.
set stale {}
foreach {newer older} [list $env(BUDGET_TOP_SPEF) $env(BUDGET_TOP_DEF) $env(BUDGET_BANK_SPEF) $env(BUDGET_BANK_DEF) \
        $env(BUDGET_TOP_DEF) $env(BUDGET_BANK_DEF)] {
    if {[file mtime $newer] < [file mtime $older]} {
        lappend stale "[file tail $newer]<[file tail $older]"
    }
}
item [expr {![llength $stale]}] inputs_current_$tag [expr {[llength $stale] ? [join $stale ,] : "in order"}]
if {$failed} finish

# BUDGETS
# The [[timing.port]] tables of the bank's sign-off configuration, in ns. A port takes the last table whose name
# matches it and that gives its direction.
proc read_budgets {path} {
    set entries {}
    set entry {}
    set inside 0
    foreach line [split [read_file $path] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[string index $line 0] eq "\["} {
            if {$inside} {
                lappend entries $entry
            }
            set inside [expr {$line eq "\[\[timing.port\]\]"}]
            set entry {}
            continue
        }
        if {!$inside} continue
        if {[regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]} {
            dict set entry $key $value
        } elseif {[regexp {^(\w+)\s*=\s*\[\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]$} $line -> key low high]} {
            dict set entry $key [list $low $high]
        } elseif {[regexp {^(\w+)\s*=\s*([-+0-9.eE]+)$} $line -> key value]} {
            dict set entry $key $value
        } else {
            error "unparsed line: $line"
        }
    }
    if {$inside} {
        lappend entries $entry
    }
    return $entries
}

proc budget {port key} {
    set found {}
    foreach entry $::budgets {
        if {[dict exists $entry name] && [dict exists $entry $key] && [string match [dict get $entry name] $port]} {
            set found [dict get $entry $key]
        }
    }
    return $found
}

if {[catch {read_budgets $env(BUDGET_PORTS)} budgets] || ![llength $budgets]} {
    item 0 budgets_$tag "no \[\[timing.port\]\] table read from $env(BUDGET_PORTS): $budgets"
    finish
}

# The bank's own clock uncertainty turns an output delay into the required time that the bank was given.
set bank_sdc [read_file $env(BUDGET_BANK_SDC)]
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $bank_sdc -> uncertainty(setup)] \
        || ![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $bank_sdc -> uncertainty(hold)]} {
    item 0 budgets_$tag "no setup and hold uncertainty in $env(BUDGET_BANK_SDC)"
    finish
}

# PLACEMENT
# A bank is in the south row when its placement lies below the die's centre line.
set def [read_file $env(BUDGET_TOP_DEF)]
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> x1 y1 x2 y2]} {
    item 0 placement_$tag "no DIEAREA in $env(BUDGET_TOP_DEF)"
    finish
}
set centre_y [expr {($y1 + $y2) / 2.0}]
set orientations {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set placed {}
foreach {-> name y orient} [regexp -all -inline -line \
        {^\s*-\s+(\S+)\s+pce_bank\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+(\S+)} $def] {
    dict set placed [string map {\\ {}} $name] \
        [list [expr {$y < $centre_y ? "south" : "north"}] [dict get $orientations $orient]]
}
unset def

# LIBRARIES AND NETLISTS
foreach lib $env(BUDGET_LIBERTY) {
    read_liberty $lib
}
read_verilog $env(BUDGET_BANK_NETLIST)
read_verilog $env(BUDGET_TOP_NETLIST)
if {![link_design -hier -no_black_boxes pce_top]} {
    item 0 link_$tag "a cell of the netlists is in no Liberty file"
    finish
}

set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pce_bank"} {
        lappend banks [get_full_name $cell]
    }
}
set banks [lsort -dictionary $banks]
set unplaced {}
foreach bank $banks {
    if {![dict exists $placed $bank]} {
        lappend unplaced $bank
    }
}
item [expr {[llength $banks] == 8 && ![llength $unplaced]}] banks_$tag \
    "[llength $banks]/8 linked, [expr {[llength $banks] - [llength $unplaced]}] placed in the DEF"
if {$failed} finish

# PARASITICS
if {[catch {read_spef $env(BUDGET_TOP_SPEF)} message]} {
    item 0 parasitics_$tag "top: $message"
    finish
}
foreach bank $banks {
    if {[catch {read_spef -path $bank $env(BUDGET_BANK_SPEF)} message]} {
        item 0 parasitics_$tag "$bank: $message"
        finish
    }
}

# A driver without loads is never routed and has no parasitics. Every other driver must have them in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set parsed 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr parsed
        if {$partial ne ""} {
            incr missing $count
        }
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $line]]
    if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
            -filter "direction == input"]]} {
        incr missing
    }
}
item [expr {$parsed == 2 && !$missing}] parasitics_$tag "$missing loaded drivers without parasitics"
if {$failed} finish

# CONSTRAINTS
# The top's constraints are read against the built tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    item 0 clock_$tag "[llength $clocks] clocks, expected one"
    finish
}
set clock [get_full_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]

with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1(ps|ns)\s*$} $units -> unit]} {
    item 0 units_$tag "unparsed time unit: [string trim $units]"
    finish
}
set per_ns [expr {$unit eq "ps" ? 1000.0 : 1.0}]

# TIMES
# Every {early late} pair that report_arrival or report_required prints for a pin, and the rising clock's alone.
proc times {command pin} {
    with_output_to_variable text {$command -digits 3 $pin}
    set found {}
    foreach {-> early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend found [list $early $late]
    }
    return $found
}

proc rising_clock {pin} {
    global clock
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# The worst of the early (0) or late (1) times over the pins, by max or min; empty where none is timed.
proc extreme {command pins side pick} {
    set values {}
    foreach pin $pins {
        foreach pair [times $command $pin] {
            lappend values [lindex $pair $side]
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

# CLOCK ARRIVALS
# The mean arrival at each level's rising-edge registers, midway between early and late. Macros and clock gates
# are no sinks of the tree and are left out. A bank's clk pin is read at the cells that its pin drives.
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set level [lindex [split [get_full_name $pin] /] 0]
    dict lappend sinks [expr {$level in $banks ? $level : "top"}] $pin
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set time [rising_clock $pin]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

set top_mean [expr {[dict exists $sinks top] ? [mean_arrival [dict get $sinks top]] : ""}]
foreach bank $banks {
    lassign [dict get $placed $bank] bank_row($bank) bank_orient($bank)
    set label($bank) $bank
    if {[regexp {^g_bank\[(\d+)\]} $bank -> index]} {
        set label($bank) bank$index
    }
    set registers [expr {[dict exists $sinks $bank] ? [dict get $sinks $bank] : {}}]
    set mean($bank) [mean_arrival $registers]
    set pin [mean_arrival [get_pins -quiet -of_objects [get_nets -quiet $bank/clk] -filter "direction == input"]]
    if {$mean($bank) eq "" || $pin eq "" || $top_mean eq ""} {
        item 0 clock_$label($bank)_$tag "$bank_row($bank) $bank_orient($bank) no clock arrival at its registers or clk pin"
        continue
    }
    item 1 clock_$label($bank)_$tag [format "%s %s clk pin %+.1f%s, mean of %d registers %+.1f%s, top's %+.1f%s" \
        $bank_row($bank) $bank_orient($bank) $pin $unit [llength $registers] $mean($bank) $unit $top_mean $unit]
}

# PORT GROUPS
# Each figure is read at the cell pin on that side of the bank pin which makes it worse, so the wire between
# counts against the port: an input's latest arrival at its first cell inside the bank and its earliest at its
# driver in the top, an output's earliest setup requirement at its driver inside the bank and its latest hold
# requirement at its first cell in the top. Top ports stand for the top's side where a scan port meets a bank.
proc outside {pin direction} {
    set net [get_nets -quiet -of_objects $pin]
    set found {}
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {![get_property $other is_hierarchical]} {
            lappend found $other
        }
    }
    set port_direction [expr {$direction eq "output" ? "input" : "output"}]
    lappend found {*}[get_ports -quiet -of_objects $net -filter "direction == $port_direction"]
    return $found
}

proc inside {bank port direction} {
    set net [get_nets -quiet $bank/$port]
    return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

set group_patterns {seg seg_* cfg cfg_* rst_n rst_n est_valid est_valid est_data est_data* scan_in scan_in*
    scan_out scan_out*}
set ungrouped {}
foreach pin [get_pins [lindex $banks 0]/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {clk scan_en}} continue
    set matched 0
    foreach {group pattern} $group_patterns {
        if {[string match $pattern $port]} {
            set matched 1
        }
    }
    if {!$matched} {
        lappend ungrouped $port
    }
}
item [expr {![llength $ungrouped]}] groups_$tag \
    [expr {[llength $ungrouped] ? "no group for [lrange $ungrouped 0 4]" : "every port but clk and scan_en"}]

# A margin is positive where the top leaves the bank at least its budget.
set rows {}
foreach bank $banks {
    if {$mean($bank) eq ""} continue
    foreach group $env(BUDGET_GROUPS) {
        set worst {}
        set timed 0
        set pins [get_pins -quiet $bank/[dict get $group_patterns $group]]
        foreach pin $pins {
            set port [lindex [split [get_full_name $pin] /] end]
            set direction [get_property $pin direction]
            set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
            set range [budget $port $key]
            if {[llength $range] != 2} {
                set worst [list -1e9 $port "no $key budget"]
                break
            }
            lassign $range low high
            if {$direction eq "input" && $check eq "setup"} {
                set value [extreme report_arrival [inside $bank $port input] 1 max]
                set limit [expr {$high * $per_ns}]
                set what arrival
            } elseif {$direction eq "input"} {
                set value [extreme report_arrival [outside $pin output] 0 min]
                set limit [expr {$low * $per_ns}]
                set what arrival
            } elseif {$check eq "setup"} {
                set value [extreme report_required [inside $bank $port output] 1 min]
                set limit [expr {$period - $uncertainty(setup) - $high * $per_ns}]
                set what required
            } else {
                set value [extreme report_required [outside $pin input] 0 max]
                set limit [expr {$uncertainty(hold) - $low * $per_ns}]
                set what required
            }
            if {$value eq ""} continue
            incr timed
            set value [expr {$value - $mean($bank)}]
            set later_is_better [expr {($what eq "arrival") == ($check eq "hold")}]
            set margin [expr {$later_is_better ? $value - $limit : $limit - $value}]
            if {![llength $worst] || $margin < [lindex $worst 0]} {
                set worst [list $margin $port [format "limit %+.1f%s %s %+.1f%s" $limit $unit $what $value $unit]]
            }
        }
        set name ${group}_${check}_$label($bank)_$tag
        set where "$bank_row($bank) $bank_orient($bank)"
        if {![llength $pins] || $timed < [llength $pins] || ![llength $worst]} {
            item 0 $name "$where timed $timed of [llength $pins] ports [lindex $worst 2]"
            continue
        }
        lassign $worst margin port text
        item [expr {$margin >= 0}] $name [format "%s %s margin %+.1f%s at %s" $where $text $margin $unit $port]
        dict lappend rows [list $group $bank_row($bank)] $margin
    }
}

# ROWS
# The worst margin of each group in each row, for the run record.
set report [open $env(BUDGET_REPORT) w]
foreach group $env(BUDGET_GROUPS) {
    set line [format "%-10s %-6s" $group $check]
    foreach row {south north} {
        if {[dict exists $rows [list $group $row]]} {
            append line [format "  %s %+7.1f%s" $row [tcl::mathfunc::min {*}[dict get $rows [list $group $row]]] $unit]
        } else {
            append line "  $row unmeasured"
        }
    }
    puts $report $line
}
close $report

finish
