read_db $env(MUTATE_IN)
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SPARES
set members [dict create]
set gates {}
set flops {}
set cells {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
        dict lappend members $cluster $inst
        if {$kind eq "sdfh"} {
            lappend flops $name
        } elseif {$kind ni {tielo tiehi}} {
            lappend gates $name
        }
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    lappend cells $inst
}
if {![dict size $members]} {
    error "no spares in $env(MUTATE_IN)"
}

# Spares and tie nets are dont_touch, which the database enforces. The flags are lifted for the change and set
# again, so that the pin is the one fault.
proc disconnect {iterm} {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
    $iterm disconnect
    $inst setDoNotTouch 1
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

switch $env(MUTATION) {
    cluster_removed {
        # The cluster to remove is the one whose loss leaves a cell that it serves farthest from the next
        # cluster. Only cells within 30 um of a cluster count, so the top's outer bands can't choose.
        set centres [dict create]
        dict for {cluster insts} $members {
            set x 0.0
            set y 0.0
            foreach inst $insts {
                lassign [centre [$inst getBBox]] member_x member_y
                set x [expr {$x + $member_x}]
                set y [expr {$y + $member_y}]
            }
            dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
        }
        set reach [expr {30 * [$block getDbUnitsPerMicron]}]
        set loss [dict create]
        foreach cell $cells {
            lassign [centre [$cell getBBox]] x y
            set first ""
            set first_distance -1
            set second_distance -1
            dict for {cluster place} $centres {
                set d [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$first_distance < 0 || $d < $first_distance} {
                    set second_distance $first_distance
                    set first $cluster
                    set first_distance $d
                } elseif {$second_distance < 0 || $d < $second_distance} {
                    set second_distance $d
                }
            }
            if {$first_distance > $reach} continue
            if {![dict exists $loss $first] || $second_distance > [lindex [dict get $loss $first] 0]} {
                dict set loss $first [list $second_distance [plain_name $cell]]
            }
        }
        set chosen ""
        set farthest -1
        dict for {cluster entry} $loss {
            if {[lindex $entry 0] > $farthest} {
                set chosen $cluster
                lassign $entry farthest cell
            }
        }

        set tie_nets {}
        set kept {}
        foreach inst [dict get $members $chosen] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$net isDoNotTouch]} continue
                $net setDoNotTouch 0
                if {[regexp {_tie(lo|hi)_\d+$} [plain_name $inst]]} {
                    lappend tie_nets $net
                } else {
                    lappend kept $net
                }
            }
        }
        foreach inst [dict get $members $chosen] {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net [lsort -unique $tie_nets] {
            odb::dbNet_destroy $net
        }
        foreach net [lsort -unique $kept] {
            if {$net ni $tie_nets} {
                $net setDoNotTouch 1
            }
        }
        puts [format "removed cluster %s: %s is left %.3f um from the next cluster" $chosen $cell \
            [expr {$farthest / [$block getDbUnitsPerMicron]}]]
    }
    input_open {
        set name [lindex [lsort $gates] 0]
        set inst [$block findInst $name]
        set pins [lsort [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
        }]]
        disconnect [$inst findITerm [lindex $pins 0]]
        puts "disconnected $name/[lindex $pins 0]"
    }
    flop_unclocked {
        set name [lindex [lsort $flops] 0]
        disconnect [[$block findInst $name] findITerm CLK]
        puts "disconnected $name/CLK"
    }
    not_kept {
        set name [lindex [lsort $gates] 0]
        [$block findInst $name] setDoNotTouch 0
        puts "cleared dont_touch of $name"
    }
    default {
        error "unknown mutation $env(MUTATION)"
    }
}
write_db $env(MUTATE_OUT)
