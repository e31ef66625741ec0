source [file join [file dirname [info script]] check_results.tcl]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A count of good objects, followed by the first fault when there is one.
proc tally {total faults} {
    set value [expr {$total - [llength $faults]}]/$total
    if {[llength $faults]} {
        set value "[lindex $faults 0],$value"
    }
    return $value
}

# INPUTS
foreach variable {CHECK_LEVEL CHECK_DATABASE} {
    if {![info exists env($variable)] || [string trim $env($variable)] eq ""} {
        result input_$variable 0 missing set
        finish
    }
}
set level $env(CHECK_LEVEL)
if {$level ni {pce_bank pce_top}} {
    result input_CHECK_LEVEL 0 $level pce_bank|pce_top
    finish
}
if {![file readable $env(CHECK_DATABASE)]} {
    result input_file 0 missing $env(CHECK_DATABASE)
    finish
}

# USED SPARES
# A change in metal lists every pin that it connects as "instance pin net". The spares named there are used, and
# the other instances are existing cells whose pin moves. Without a list every spare is unused.
set connections {}
if {[info exists env(CHECK_USED)] && [string trim $env(CHECK_USED)] ne ""} {
    if {![file readable $env(CHECK_USED)]} {
        result input_used 0 missing $env(CHECK_USED)
        finish
    }
    set file [open $env(CHECK_USED)]
    set lines [split [read $file] "\n"]
    close $file
    set listed_pins [dict create]
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> instance pin net]
            || [dict exists $listed_pins $instance/$pin]} {
            result input_used 0 line_$number:[regsub -all {\s+} $line _] "instance_pin_net,one_line_a_pin"
            finish
        }
        dict set listed_pins $instance/$pin $net
        lappend connections [list $instance $pin $net]
    }
    if {![llength $connections]} {
        result input_used 0 no_connections $env(CHECK_USED)
        finish
    }
}
set listed_spares [lsort -unique [lmap row $connections {
    expr {[string match spare_* [lindex $row 0]] ? [lindex $row 0] : [continue]}
}]]

if {[catch {read_db $env(CHECK_DATABASE)} message]} {
    result input_read 0 error [join [split $message] _]
    finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
item design_name {
    result design_name [expr {[$block getName] eq $level}] [$block getName] $level
}

# SPARE KINDS
# Inputs of NAND and OAI spares are tied high, and every other input low.
set masters {
    inv2 INVx2 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
    aoi22 AOI22x1 xor2 XOR2x2 sdfh SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set gate_kinds {inv2 inv4 buf2 buf4 nand2 nor2 aoi21 oai21 aoi22 xor2}
set tie_kinds {tielo tiehi}
set reach_limit 30
set tie_limit 8

proc tie_for {kind} {
    return [expr {$kind in {nand2 oai21} ? "tiehi" : "tielo"}]
}

proc is_spare {inst} {
    return [string match spare_* [plain_name $inst]]
}

# PLACED CELLS
# Fill, blocks and the spares are left out of the placed cells.
set spares [dict create]
set members [dict create]
set misnamed {}
set cells {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind] || ![dict exists $masters $kind]} {
            lappend misnamed $name
            continue
        }
        dict set spares $name [list $inst $cluster $kind]
        dict lappend members $cluster $name
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    lappend cells $inst
}

proc spares_of {kinds} {
    set found {}
    foreach name [lsort [dict keys $::spares]] {
        if {[lindex [dict get $::spares $name] 2] in $kinds} {
            lappend found $name
        }
    }
    return $found
}

# The counts and the input, output and scan items judge the unused spares. The other items cover every spare.
proc unused {names} {
    return [lmap name $names {expr {$name in $::listed_spares ? [continue] : $name}}]
}

set gates [unused [spares_of $gate_kinds]]
set flops [unused [spares_of sdfh]]
set all_flops [spares_of sdfh]
set used [lmap name $listed_spares {expr {[dict exists $spares $name] ? $name : [continue]}}]
set used_flops [lmap name $used {expr {[lindex [dict get $spares $name] 2] eq "sdfh" ? $name : [continue]}}]
set ties [spares_of $tie_kinds]
set clusters [lsort [dict keys $members]]

if {![dict size $spares]} {
    result spare_kinds 0 none_found "cells_named_spare_<cluster>_<kind>_<n>"
    finish
}

# CLUSTERS
item spare_kinds {
    set counts [dict create]
    foreach kind [dict keys $masters] {
        dict set counts $kind 0
    }
    set faults [lmap name $misnamed {string cat $name:unknown_kind}]
    set complete 0
    foreach cluster $clusters {
        set found [dict create]
        set wrong {}
        foreach name [dict get $members $cluster] {
            set inst [lindex [dict get $spares $name] 0]
            set kind [lindex [dict get $spares $name] 2]
            dict incr found $kind
            dict incr counts $kind
            set master [[$inst getMaster] getName]
            if {$master ne "[dict get $masters $kind]_ASAP7_75t_L"} {
                lappend wrong $name:$master
            }
        }
        foreach kind [concat $gate_kinds sdfh] {
            set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$count != 1} {
                lappend wrong $cluster:$kind=$count
            }
        }
        foreach kind $tie_kinds {
            if {![dict exists $found $kind]} {
                lappend wrong $cluster:$kind=0
            }
        }
        if {![llength $wrong]} {
            incr complete
        }
        lappend faults {*}$wrong
    }
    set listed [lmap {kind count} $counts {string cat $kind=$count}]
    puts "INFO spare_counts clusters=[llength $clusters],[join $listed ,]"
    set value $complete/[llength $clusters]_clusters
    if {[llength $faults]} {
        set value "[lindex $faults 0],$value"
    }
    result spare_kinds [expr {![llength $faults]}] $value "one_of_each_of_11_kinds_LVT,tielo>=1,tiehi>=1"
}

item spare_gates_pct {
    if {![llength $cells]} {
        error "no placed standard cells"
    }
    set percent [expr {100.0 * [llength $gates] / [llength $cells]}]
    result spare_gates_pct [expr {$percent >= 1.0}] [format "%.3f(%d/%d)" $percent [llength $gates] \
        [llength $cells]] ">=1"
}

item spare_flops {
    result spare_flops [expr {[llength $flops] >= 16}] [llength $flops] ">=16"
}

# CLUSTERED AREA
# The bank takes clusters on every row. The top takes them on the rows of the spine and of the north band, and
# its south band, channels and fences are served from there.
proc clustered_area {} {
    global block level fences rows row_bottoms row_height
    if {$level eq "pce_top"} {
        set south {}
        set north {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "pce_bank"} continue
            set box [$inst getBBox]
            if {[$inst getOrient] eq "R0"} {
                lappend south [$box yMin] [$box yMax]
            } elseif {[$inst getOrient] eq "MX"} {
                lappend north [$box yMin] [$box yMax]
            }
        }
        if {![llength $south] || ![llength $north]} {
            error "the bank rows of the top are not found"
        }
        set south_bottom [tcl::mathfunc::min {*}$south]
        set south_top [tcl::mathfunc::max {*}$south]
        set north_bottom [tcl::mathfunc::min {*}$north]
        set north_top [tcl::mathfunc::max {*}$north]
        if {$south_top > $north_bottom} {
            error "the south bank row overlaps the north one"
        }
        puts [format "INFO clustered_area spine=%.3f..%.3f,north_band>=%.3f,south_band<=%.3f" [um $south_top] \
            [um $north_bottom] [um $north_top] [um $south_bottom]]
    }

    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set rows [dict create]
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$level eq "pce_bank"} {
            set zone rows
        } elseif {$y1 >= $south_top && $y2 <= $north_bottom} {
            set zone spine
        } elseif {$y1 >= $north_top} {
            set zone north_band
        } elseif {$y2 <= $south_bottom} {
            set zone south_band
        } else {
            set zone channels
        }
        dict lappend rows $y1 [list [$box xMin] [$box xMax] $y2 $zone]
        set row_height [expr {max($row_height, $y2 - $y1)}]
    }
    if {![dict size $rows]} {
        error "no rows"
    }
    set row_bottoms [lsort -real [dict keys $rows]]
}

set clustered_zones {rows spine north_band}
set area_error ""
if {[catch clustered_area message]} {
    set area_error $message
}

# The fence, or else the zone of the row, that holds a point.
proc zone_of {point} {
    lassign $point x y
    foreach fence $::fences {
        lassign $fence name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return fence_$name
        }
    }
    set index [lsearch -bisect -real $::row_bottoms $y]
    while {$index >= 0 && [lindex $::row_bottoms $index] >= $y - $::row_height} {
        foreach row [dict get $::rows [lindex $::row_bottoms $index]] {
            lassign $row x1 x2 y2 zone
            if {$x >= $x1 && $x <= $x2 && $y <= $y2} {
                return $zone
            }
        }
        incr index -1
    }
    return off_rows
}

# A cluster's centre is the mean of its members' centres.
set centres [dict create]
foreach cluster $clusters {
    set x 0.0
    set y 0.0
    foreach name [dict get $members $cluster] {
        lassign [centre [[lindex [dict get $spares $name] 0] getBBox]] member_x member_y
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
    }
    set count [llength [dict get $members $cluster]]
    dict set centres $cluster [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest {point} {
    set best -1
    dict for {cluster place} $::centres {
        set d [distance $point $place]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return $best
}

# REACH
item spare_reach_um {
    if {$area_error ne ""} {
        error $area_error
    }
    set reached [dict create]
    foreach cell $cells {
        set point [centre [$cell getBBox]]
        dict lappend reached [zone_of $point] [list [um [nearest $point]] [plain_name $cell]]
    }
    set served {}
    foreach zone $clustered_zones {
        if {[dict exists $reached $zone]} {
            lappend served {*}[dict get $reached $zone]
        }
    }
    if {![llength $served]} {
        error "no placed cells in the clustered area"
    }
    set sorted [lsort -real -decreasing -index 0 $served]
    lassign [lindex $sorted 0] worst worst_cell
    set beyond [llength [lmap entry $sorted {expr {[lindex $entry 0] > $reach_limit ? 1 : [continue]}}]]
    if {$beyond} {
        set value [format "%.3f:%s,%d_of_%d_cells_beyond" $worst $worst_cell $beyond [llength $served]]
    } else {
        set value [format "%.3f(%d_cells)" $worst [llength $served]]
    }
    result spare_reach_um [expr {!$beyond}] $value "<=$reach_limit"

    # Cells outside the clustered area are reported only. The top's outer zones and fences are listed even when
    # they hold no cell.
    set reported [concat [dict keys $reached] [lmap fence $fences {string cat fence_[lindex $fence 0]}]]
    if {$level eq "pce_top"} {
        lappend reported south_band channels
    }
    foreach zone [lsort -unique $reported] {
        if {$zone in $clustered_zones} continue
        if {![dict exists $reached $zone]} {
            puts "INFO reach_${zone}_um cells=0"
            continue
        }
        set distances [lmap entry [dict get $reached $zone] {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
        puts [format "INFO reach_%s_um worst=%.3f,mean=%.3f,cells=%d" $zone [tcl::mathfunc::max {*}$distances] \
            $mean [llength $distances]]
    }
}

# PLACEMENT
proc tie_net {name} {
    set inst [lindex [dict get $::spares $name] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

item spare_placement {
    if {$area_error ne ""} {
        error $area_error
    }
    set faults {}
    foreach name [lsort [dict keys $spares]] {
        set inst [lindex [dict get $spares $name] 0]
        if {![$inst isPlaced]} {
            lappend faults $name:unplaced
            continue
        }
        set zone [zone_of [centre [$inst getBBox]]]
        if {$zone ni $clustered_zones} {
            lappend faults $name:$zone
        }
    }
    set pins 0
    foreach name $ties {
        set net [tie_net $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            incr pins
            set zone [zone_of [centre [$iterm getBBox]]]
            if {$zone ni $clustered_zones} {
                lappend faults [plain_name $net]:[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]:$zone
            }
        }
    }
    result spare_placement [expr {![llength $faults]}] [tally [expr {[dict size $spares] + $pins}] $faults] \
        "cells_and_tie_pins_in_clustered_area"
}

# INPUTS AND OUTPUTS
proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

# Why a spare input is not held by the right tie of its own cluster, or nothing when it is.
proc tie_fault {iterm cluster tie} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    if {[llength [$net getBTerms]]} {
        return on_a_port
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
    if {[llength $drivers] != 1} {
        return drivers=[llength $drivers]
    }
    set driver [plain_name [lindex $drivers 0]]
    if {![regexp {^spare_(c\d+)_(tielo|tiehi)_\d+$} $driver -> driver_cluster kind]} {
        return driven_by_$driver
    }
    if {$driver_cluster ne $cluster} {
        return tied_in_$driver_cluster
    }
    if {$kind ne $tie} {
        return ${kind}_not_$tie
    }
    return ""
}

# The rail of the tie cell that drives an input, or nothing when no tie drives it.
proc tie_rail {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set master [[[$other getInst] getMaster] getName]
        if {[string match TIEHI* $master]} {
            return high
        }
        if {[string match TIELO* $master]} {
            return low
        }
    }
    return ""
}

item spare_inputs {
    set total 0
    set faults {}
    foreach name [concat $gates $flops] {
        lassign [dict get $spares $name] inst cluster kind
        foreach iterm [signal_pins $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "sdfh" && $pin eq "CLK"} continue
            incr total
            set fault [tie_fault $iterm $cluster [tie_for $kind]]
            if {$fault ne ""} {
                lappend faults $name/$pin:$fault
            }
        }
    }
    if {!$total} {
        error "no spare inputs"
    }
    result spare_inputs [expr {![llength $faults]}] [tally $total $faults] "tied_by_own_cluster,nand2_oai21_high"
}

item tie_fanout {
    set worst 0
    set worst_tie ""
    foreach name $ties {
        set net [tie_net $name]
        if {$net eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads > $worst} {
            set worst $loads
            set worst_tie $name
        }
    }
    if {$worst_tie eq ""} {
        error "no tie drives an input"
    }
    result tie_fanout [expr {$worst <= $tie_limit}] $worst:$worst_tie "<=$tie_limit"
}

item tie_nets {
    set faults {}
    set total 0
    foreach name $ties {
        set net [tie_net $name]
        if {$net eq "NULL"} continue
        incr total
        set cluster [lindex [dict get $spares $name] 1]
        set strangers [lmap bterm [$net getBTerms] {string cat port_[$bterm getName]}]
        foreach iterm [$net getITerms] {
            set other [plain_name [$iterm getInst]]
            if {$other eq $name} continue
            if {![dict exists $spares $other]} {
                lappend strangers $other
                continue
            }
            lassign [dict get $spares $other] other_inst other_cluster other_kind
            if {$other_cluster ne $cluster || $other_kind in $tie_kinds} {
                lappend strangers $other
            }
        }
        if {[llength $strangers]} {
            lappend faults [plain_name $net]:[lindex $strangers 0]
        }
    }
    result tie_nets [expr {![llength $faults]}] [tally $total $faults] "only_spare_pins_of_own_cluster"
}

# An output is open when it has no net, or a net with no other pin.
proc loaded {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

item spare_outputs {
    set total 0
    set faults {}
    foreach name [concat $gates $flops] {
        set inst [lindex [dict get $spares $name] 0]
        foreach iterm [signal_pins $inst OUTPUT] {
            incr total
            if {[loaded $iterm]} {
                lappend faults $name/[[$iterm getMTerm] getName]:[plain_name [$iterm getNet]]
            }
        }
    }
    if {!$total} {
        error "no spare outputs"
    }
    result spare_outputs [expr {![llength $faults]}] [tally $total $faults] "all_open"
}

# CLOCK
# A spare flop must share its clock net with a functional scan flop, so that it is clocked in every mode.
set clock_nets [dict create]
item spare_flops_clocked {
    if {![llength $all_flops]} {
        error "no spare flops"
    }
    set faults {}
    foreach name $all_flops {
        lassign [dict get $spares $name] inst cluster
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            lappend faults $name:no_clock_net
            continue
        }
        dict lappend clock_nets $cluster [plain_name $net]
        set shared 0
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[string match SDF* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" \
                && ![is_spare $other]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            lappend faults $name:no_functional_flop_on_[plain_name $net]
        }
    }
    result spare_flops_clocked [expr {![llength $faults]}] [tally [llength $all_flops] $faults] \
        "clock_net_shared_with_a_functional_flop"
}

# DONT TOUCH
item spare_dont_touch {
    set faults {}
    foreach name [lsort [dict keys $spares]] {
        if {![[lindex [dict get $spares $name] 0] isDoNotTouch]} {
            lappend faults $name
        }
    }
    result spare_dont_touch [expr {![llength $faults]}] [tally [dict size $spares] $faults] "all_dont_touch"
}

# SCAN
# A spare flop is off every chain when its scan input comes from a tie and its output drives nothing. A used one
# must be on a chain.
item spare_scan {
    if {![llength $all_flops]} {
        error "no spare flops"
    }
    set faults {}
    foreach name $flops {
        lassign [dict get $spares $name] inst cluster
        set fault [tie_fault [$inst findITerm SI] $cluster tielo]
        if {$fault ne ""} {
            lappend faults $name/SI:$fault
        } elseif {[loaded [$inst findITerm QN]]} {
            lappend faults $name/QN:[plain_name [[$inst findITerm QN] getNet]]
        }
    }
    foreach name $used_flops {
        set inst [lindex [dict get $spares $name] 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] eq "NULL" || [tie_rail $scan_input] ne ""} {
            lappend faults $name/SI:used_off_chain
        } elseif {![loaded [$inst findITerm QN]]} {
            lappend faults $name/QN:used_open
        }
    }
    set limit [expr {[llength $connections] ? "SI_tied,QN_open,used_on_a_chain" : "SI_tied,QN_open"}]
    result spare_scan [expr {![llength $faults]}] [tally [llength $all_flops] $faults] $limit
}

# USED SPARES
# Every listed pin must be on its listed net, and a listed input off every tie. The other inputs of a used spare
# keep the tie of its own cluster, as built, and its other outputs stay open. A spare that is wired but not
# listed fails too.
if {[llength $connections]} {
    set instances [dict create]
    set wanted [dict create]
    foreach row $connections {
        dict set wanted [lindex $row 0] 1
    }
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[dict exists $wanted $name]} {
            dict set instances $name $inst
        }
    }

    item used_spares {
        set faults [lmap name $listed_spares {expr {[dict exists $spares $name] ? [continue] : "$name:missing"}}]
        result used_spares [expr {![llength $faults]}] [tally [llength $listed_spares] $faults] \
            "listed_spares_in_layout"
    }

    item used_connections {
        set faults {}
        foreach row $connections {
            lassign $row name pin net
            if {![dict exists $instances $name]} {
                lappend faults $name:missing
                continue
            }
            set iterm [[dict get $instances $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend faults $name/$pin:no_such_pin
                continue
            }
            set found [expr {[$iterm getNet] eq "NULL" ? "open" : [plain_name [$iterm getNet]]}]
            if {$found ne $net} {
                lappend faults $name/$pin:$found!=$net
            }
        }
        result used_connections [expr {![llength $faults]}] [tally [llength $connections] $faults] \
            "listed_pins_on_listed_nets"
    }

    item used_inputs {
        set total 0
        set faults {}
        foreach name $used {
            lassign [dict get $spares $name] inst cluster kind
            set nets {}
            set tied {}
            foreach iterm [signal_pins $inst INPUT] {
                set pin [[$iterm getMTerm] getName]
                set net [expr {[$iterm getNet] eq "NULL" ? "open" : [plain_name [$iterm getNet]]}]
                if {$kind eq "sdfh" && $pin eq "CLK"} {
                    lappend nets $pin=$net
                    continue
                }
                incr total
                set rail [tie_rail $iterm]
                if {[dict exists $listed_pins $name/$pin]} {
                    lappend nets $pin=$net
                    if {$rail ne ""} {
                        lappend faults $name/$pin:listed_but_tied_$rail
                    }
                    continue
                }
                lappend tied $pin:[expr {$rail eq "" ? $net : $rail}]
                set fault [tie_fault $iterm $cluster [tie_for $kind]]
                if {$fault ne ""} {
                    lappend faults $name/$pin:unlisted_$fault
                }
            }
            foreach iterm [signal_pins $inst OUTPUT] {
                set net [expr {[$iterm getNet] eq "NULL" ? "open" : [plain_name [$iterm getNet]]}]
                lappend nets [[$iterm getMTerm] getName]=$net
            }
            puts "INFO used_spare $name [join $nets ,] tied=[expr {[llength $tied] ? [join $tied ,] : "none"}]"
        }
        if {!$total} {
            error "no inputs of used spares"
        }
        result used_inputs [expr {![llength $faults]}] [tally $total $faults] "listed_off_ties,others_on_own_tie"
    }

    item used_outputs {
        set total 0
        set faults {}
        foreach name $used {
            set inst [lindex [dict get $spares $name] 0]
            foreach iterm [signal_pins $inst OUTPUT] {
                set pin [[$iterm getMTerm] getName]
                incr total
                if {[dict exists $listed_pins $name/$pin]} {
                    if {![loaded $iterm]} {
                        lappend faults $name/$pin:listed_but_open
                    }
                } elseif {[loaded $iterm]} {
                    lappend faults $name/$pin:unlisted_[plain_name [$iterm getNet]]
                }
            }
        }
        if {!$total} {
            error "no outputs of used spares"
        }
        result used_outputs [expr {![llength $faults]}] [tally $total $faults] "listed_loaded,others_open"
    }

    item unlisted_spares {
        set faults {}
        foreach name [concat $gates $flops] {
            lassign [dict get $spares $name] inst cluster kind
            set wired {}
            foreach iterm [signal_pins $inst INPUT] {
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "sdfh" && $pin eq "CLK"} continue
                set fault [tie_fault $iterm $cluster [tie_for $kind]]
                if {$fault ne ""} {
                    lappend wired $pin=$fault
                }
            }
            foreach iterm [signal_pins $inst OUTPUT] {
                if {[loaded $iterm]} {
                    lappend wired [[$iterm getMTerm] getName]=[plain_name [$iterm getNet]]
                }
            }
            if {[llength $wired]} {
                lappend faults $name:[join $wired +]
            }
        }
        result unlisted_spares [expr {![llength $faults]}] [tally [llength [concat $gates $flops]] $faults] \
            "unused_spares_on_ties_and_open"
    }

    # UNUSED SPARES
    set by_kind [dict create]
    set by_cluster [dict create]
    foreach name [concat [spares_of $gate_kinds] $all_flops] {
        lassign [dict get $spares $name] inst cluster kind
        set left [expr {$name ni $listed_spares}]
        foreach {table key} [list by_kind $kind by_cluster $cluster] {
            if {![dict exists [set $table] $key]} {
                dict set $table $key {0 0}
            }
            lassign [dict get [set $table] $key] count_left count_all
            dict set $table $key [list [expr {$count_left + $left}] [expr {$count_all + 1}]]
        }
    }
    set gate_total [llength [spares_of $gate_kinds]]
    puts "INFO unused_spares gates=[llength $gates]/$gate_total,flops=[llength $flops]/[llength $all_flops]"
    foreach {label counts} [list kind $by_kind cluster $by_cluster] {
        set listing [lmap {key count} $counts {string cat $key=[join $count /]}]
        puts "INFO unused_spares_by_$label [join $listing ,]"
    }
}

# CLUSTER TABLE
# The integration notes take the clusters from the layout, with their centres and contents.
proc table_line {fields widths} {
    return [string trimright [join [lmap field $fields width $widths {format %-*s $width $field}] "  "]]
}

if {[info exists env(CHECK_TABLE)] && $env(CHECK_TABLE) ne ""} {
    item cluster_table {
        set lines {}
        foreach cluster $clusters {
            lassign [dict get $centres $cluster] x y
            set kinds [lmap name [dict get $members $cluster] {lindex [dict get $spares $name] 2}]
            set gate_count [llength [lmap kind $kinds {expr {$kind in $gate_kinds ? 1 : [continue]}}]]
            set flop_count [llength [lsearch -all -exact $kinds sdfh]]
            set clock none
            if {[dict exists $clock_nets $cluster]} {
                set clock [join [lmap net [lsort -unique [dict get $clock_nets $cluster]] {string cat ``$net``}] ", "]
            }
            set place [list $cluster [format %.1f [um $x]] [format %.1f [um $y]]]
            if {[llength $connections]} {
                set left [unused [dict get $members $cluster]]
                set kinds_left [lmap name $left {lindex [dict get $spares $name] 2}]
                set gates_left [llength [lmap kind $kinds_left {expr {$kind in $gate_kinds ? 1 : [continue]}}]]
                set flops_left [llength [lsearch -all -exact $kinds_left sdfh]]
                lappend lines [list {*}$place $gate_count $gates_left $flop_count $flops_left $clock]
            } else {
                lappend lines [list {*}$place $gate_count $flop_count $clock]
            }
        }
        set header {Cluster "x (um)" "y (um)" "Spare gates" "Spare flops" "Flop clock net"}
        if {[llength $connections]} {
            set header {Cluster "x (um)" "y (um)" "Spare gates" "Unused gates" "Spare flops" "Unused flops"
                "Flop clock net"}
        }
        set widths [lmap heading $header {string length $heading}]
        foreach line $lines {
            set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set file [open $env(CHECK_TABLE) w]
        puts $file ".. Generated by scripts/check_spares.tcl from the $level layout. Do not edit.\n"
        puts $file $rule
        puts $file [table_line $header $widths]
        puts $file $rule
        foreach line $lines {
            puts $file [table_line $line $widths]
        }
        puts $file $rule
        close $file
        puts "INFO cluster_table $env(CHECK_TABLE)"
    }
}

finish
