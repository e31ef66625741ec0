# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# START LAYOUT
# Every cell, fill included, keeps its master, place and orientation, so only the nets' pins are recorded.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# CONNECTION TABLE
# Each row puts one pin of a spare, or of an existing flop, on a net. A net that the table names and the layout
# lacks is created only under the eco2_ prefix, so a mistyped tap fails.
set rows {}
set file [open $::env(ECO2_CONNECTIONS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "connection table: cannot read '$line'"
    }
    lappend rows $fields
}
close $file
if {![llength $rows]} {
    error "connection table: no rows"
}

global_route -start_incremental

set used [dict create]
set tapped [dict create]
set untouchable {}
foreach row $rows {
    lassign $row name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "connection table: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "connection table: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} {
            error "connection table: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    } elseif {![string match eco2_* $net_name] && [string match spare_* $name]} {
        dict incr tapped $net_name
    }
    if {[string match spare_* $name]} {
        dict set used $name 1
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            lappend untouchable $old
            $old setDoNotTouch 0
        }
        $iterm disconnect
    }
    $iterm connect $net
}
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [lsort -unique $untouchable] {
    $net setDoNotTouch 1
}

# Each existing net takes one spare pin at most, so that no start path sees more than one new load.
dict for {name count} $tapped {
    if {$count != 1} {
        error "net $name takes $count spare pins"
    }
}
puts "Spares used: [dict size $used], existing nets tapped: [dict size $tapped]"

# ROUTING
# Only the nets whose pins changed lose their wires. Fill stays in place.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name changed its pins"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set rerouted [lsort $rerouted]

if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -end_incremental

# PIN BOXES
# The box of every pin on a changed net.
proc overlaps {box x1 y1 x2 y2} {
    return [expr {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]}]
}

set pin_boxes {}
foreach name $rerouted {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend pin_boxes [$iterm getBBox]
    }
}

# HELD WIRES
# Every net that keeps its pins is made special for the detailed route, with its shapes as special wires and its
# own wire set aside, and takes that wire back afterwards. The router otherwise moves the wires of neighbouring
# nets, clock nets included, beside new pins. A held clock wire from M2 up gets a band one routing pitch wider on
# each side while it is held, so that new wires leave the next track free, but where the band would cover a pin
# of a changed net, which needs its via.
# The spans of LO to HI that stay clear of some blocked spans.
proc clear_spans {lo hi blocked} {
    set spans [list [list $lo $hi]]
    foreach cut $blocked {
        lassign $cut a b
        set next {}
        foreach span $spans {
            lassign $span c d
            if {$b <= $c || $a >= $d} {
                lappend next $span
                continue
            }
            if {$a > $c} {
                lappend next [list $c $a]
            }
            if {$b < $d} {
                lappend next [list $b $d]
            }
        }
        set spans $next
    }
    return $spans
}

set held {}
set clock_shapes {}
set widened 0
set at_pins 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $rerouted [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            continue
        }
        set rect [$shape getBox]
        set layer [$shape getTechLayer]
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        if {!$clock} continue
        lappend clock_shapes [list $layer $x1 $y1 $x2 $y2 [$net getName]]
        if {[$layer getRoutingLevel] < 2} continue

        # The widened band is cut where it would cover a pin of a changed net, with a pitch to spare.
        set pitch [$layer getPitch]
        set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
        set blocked {}
        foreach pin $pin_boxes {
            if {![overlaps $pin [expr {$x1 - 2 * $pitch}] [expr {$y1 - 2 * $pitch}] [expr {$x2 + 2 * $pitch}] \
                    [expr {$y2 + 2 * $pitch}]]} continue
            if {$along_x} {
                lappend blocked [list [expr {[$pin xMin] - $pitch}] [expr {[$pin xMax] + $pitch}]]
            } else {
                lappend blocked [list [expr {[$pin yMin] - $pitch}] [expr {[$pin yMax] + $pitch}]]
            }
        }
        if {[llength $blocked]} {
            incr at_pins
        } else {
            incr widened
        }
        if {$along_x} {
            foreach span [clear_spans [expr {$x1 - $pitch}] [expr {$x2 + $pitch}] $blocked] {
                odb::dbSBox_create $swire $layer [lindex $span 0] [expr {$y1 - $pitch}] [lindex $span 1] \
                    [expr {$y2 + $pitch}] NONE
            }
        } else {
            foreach span [clear_spans [expr {$y1 - $pitch}] [expr {$y2 + $pitch}] $blocked] {
                odb::dbSBox_create $swire $layer [expr {$x1 - $pitch}] [lindex $span 0] [expr {$x2 + $pitch}] \
                    [lindex $span 1] NONE
            }
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
puts "Nets held: [llength $held], clock wires widened: $widened in full, $at_pins but beside pins of changed nets"

proc release_held {} {
    foreach item $::held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# The router can stop on a net that was not touched, at a pin that it finds no access to. Those nets lose their
# wires too, and the route is run again.
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1
}
if {[catch route message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach {-> name} [regexp -all -inline {net (\S+)} $message] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked $name
        }
    }
    if {![llength $blocked]} {
        error $message
    }
    puts "Routed again after DRT-1231: [lsort -unique $blocked]"
    lappend rerouted {*}$blocked
    set rerouted [lsort -unique $rerouted]
    route
}
release_held

# The clearance is measured, not assumed: no wire of a rerouted net may come within one track of a clock wire on
# its layer, but for the access to a pin of the net, within one pitch of the pin. Clock shapes are binned by layer
# and 2 um squares.
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach item $clock_shapes {
    lassign $item layer x1 y1 x2 y2 clock_net
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            dict lappend bins "[$layer getName] $i $j" $item
        }
    }
}
set near {}
set access 0
foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set rect [$shape getBox]
        set reach [$layer getPitch]
        set inside 0
        foreach box $pins {
            if {[overlaps $box [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
                    [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}]]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            incr access
            continue
        }
        set limit [expr {[$layer getPitch] + [$layer getSpacing]}]
        set seen [dict create]
        for {set i [expr {([$rect xMin] - $limit) / $bin}]} {$i <= ([$rect xMax] + $limit) / $bin} {incr i} {
            for {set j [expr {([$rect yMin] - $limit) / $bin}]} {$j <= ([$rect yMax] + $limit) / $bin} {incr j} {
                set key "[$layer getName] $i $j"
                if {![dict exists $bins $key]} continue
                foreach item [dict get $bins $key] {
                    if {[dict exists $seen $item]} continue
                    dict set seen $item 1
                    lassign $item clock_layer x1 y1 x2 y2 clock_net
                    set dx [expr {max(0, max($x1 - [$rect xMax], [$rect xMin] - $x2))}]
                    set dy [expr {max(0, max($y1 - [$rect yMax], [$rect yMin] - $y2))}]
                    if {max($dx, $dy) < $limit} {
                        lappend near [format "%s %s %.3f um from %s at (%d %d %d %d)" $name [$layer getName] \
                            [expr {double(max($dx, $dy)) / $dbu}] $clock_net $x1 $y1 $x2 $y2]
                    }
                }
            }
        }
    }
}
puts "Rerouted wires within one track of a clock wire: [llength $near], pin access shapes left out: $access"
foreach item $near {
    puts "  $item"
}
if {[llength $near]} {
    error "rerouted wires come within one track of clock wires"
}
check_antennas
global_connect
check_placement -verbose

# FIGURES
# The base layers are release 1.2's: no cell is added, removed, moved or resized, fill included.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changed "$name changed"
    }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "the base layers changed: $changed"
}
puts "ECO 2: 0 cells added, removed, moved or resized, [llength $rerouted] nets routed again"
puts "Nets routed again: $rerouted"

# OUTPUTS
set results $::env(ECO2_RESULTS)
file mkdir $results
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

set file [open $results/eco2_used.txt w]
puts $file [join [lsort [dict keys $used]] \n]
close $file
set file [open $results/eco2_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
