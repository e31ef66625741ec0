# SPARE CLUSTERS
# The cluster plan, the spare cells with their ties, their legalization with the start cells locked, and the spare
# flops' clocks, shared by the spares stage on a routed layout and by the stage before the clock tree. It reads
# SPARES_LEVEL, SPARES_PITCH and SPARES_REACH, and runs at global scope.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARES_LEVEL)
set pitch [expr {round($::env(SPARES_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARES_REACH) * $dbu)}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# START LAYOUT
# Every start cell keeps its place, size and status. The nets' pins are kept to find the nets that change.
set start_status [dict create]
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_master [$inst getName] [$inst getMaster]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}


# CLUSTERED AREA
# The bank takes clusters on all of its rows, the SRAM pin channels included. The top takes them on the spine
# and on the north band, outside every station fence, and never in the channels or the south band, where the
# timestamp inputs run with the least flat setup margin.
if {$level eq "pce_top"} {
    set south_top 0
    set north_bottom 1e12
    set north_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pce_bank"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
            set north_top [expr {max($north_top, [$box yMax])}]
        }
    }
    if {$south_top == 0 || $north_top == 0} {
        error "the bank rows of the top are not found"
    }
    set zones [list spine [list $south_top $north_bottom] north [list $north_top [[$block getDieArea] yMax]]]
    puts [format "Clustered zones: spine %.3f to %.3f um, north band above %.3f um" [um $south_top] \
        [um $north_bottom] [um $north_top]]
} else {
    set zones [list rows [list [[$block getDieArea] yMin] [[$block getDieArea] yMax]]]
}

set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Each row becomes one or more boxes, cut where a fence crosses it.
proc cut {spans x1 x2} {
    set out {}
    foreach span $spans {
        lassign $span a b
        if {$x2 <= $a || $x1 >= $b} {
            lappend out $span
            continue
        }
        if {$x1 > $a} {
            lappend out [list $a $x1]
        }
        if {$x2 < $b} {
            lappend out [list $x2 $b]
        }
    }
    return $out
}

set area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set zone ""
    dict for {name span} $zones {
        if {$y1 >= [lindex $span 0] && $y2 <= [lindex $span 1]} {
            set zone $name
        }
    }
    if {$zone eq ""} continue
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach fence $fences {
        lassign $fence fx1 fy1 fx2 fy2
        if {$y2 <= $fy1 || $y1 >= $fy2} continue
        set spans [cut $spans $fx1 $fx2]
    }
    foreach span $spans {
        dict lappend area $zone [list [lindex $span 0] $y1 [lindex $span 1] $y2]
    }
}
if {![dict size $area]} {
    error "no rows to take clusters"
}
set all_boxes [concat {*}[dict values $area]]

proc in_boxes {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# The nearest point of some boxes to a point, and its distance.
proc snap {point boxes} {
    lassign $point x y
    set best ""
    set best_distance -1
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set near [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
        set d [distance $point $near]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $near
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# PLACED CELLS
# Fill is left out, and taps are counted with the logic.
set placed 0
set served [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || ![$inst isPlaced]} continue
    incr placed
    set here [centre [$inst getBBox]]
    dict for {zone boxes} $area {
        if {[in_boxes $here $boxes]} {
            dict lappend served $zone $here
            break
        }
    }
}
puts "Placed standard cells: $placed, of which [llength [concat {*}[dict values $served]]] in the clustered area"

# CLUSTER GRID
# Each zone gets a grid whose cells reach no further than the planned reach from their centres. A cluster stands
# at each grid centre that has cells round it, snapped into the rows. Cells that the grid leaves beyond the
# planned reach get a cluster of their own, farthest first. The grid is made finer until the clusters hold 1%
# of the placed cells in spare gates and 16 spare flops.
proc nearest_site {point sites} {
    set best -1
    foreach site $sites {
        set d [distance $point $site]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc grid {height} {
    set sites {}
    dict for {zone boxes} $::area {
        set x_min 1e12
        set y_min 1e12
        set x_max 0
        set y_max 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set x_min [expr {min($x_min, $x1)}]
            set y_min [expr {min($y_min, $y1)}]
            set x_max [expr {max($x_max, $x2)}]
            set y_max [expr {max($y_max, $y2)}]
        }
        set rows [expr {max(1, int(ceil(double($y_max - $y_min) / $height)))}]
        set step_y [expr {double($y_max - $y_min) / $rows}]
        set columns [expr {max(1, int(ceil(double($x_max - $x_min) / (2 * $::reach - $step_y))))}]
        set step_x [expr {double($x_max - $x_min) / $columns}]
        set cells [expr {[dict exists $::served $zone] ? [dict get $::served $zone] : {}}]
        for {set j 0} {$j < $rows} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {round($x_min + ($i + 0.5) * $step_x)}]
                set y [expr {round($y_min + ($j + 0.5) * $step_y)}]
                set used 0
                foreach cell $cells {
                    if {abs([lindex $cell 0] - $x) <= $step_x / 2 && abs([lindex $cell 1] - $y) <= $step_y / 2} {
                        set used 1
                        break
                    }
                }
                if {$used} {
                    lappend sites [lindex [snap [list $x $y] $boxes] 0]
                }
            }
        }
        puts [format "Cluster grid of %s: %d columns and %d rows of %.1f x %.1f um" $zone $columns $rows \
            [um $step_x] [um $step_y]]
        while {1} {
            set far ""
            set far_distance 0
            foreach cell $cells {
                set d [nearest_site $cell $sites]
                if {$d > $::reach && $d > $far_distance} {
                    set far $cell
                    set far_distance $d
                }
            }
            if {$far eq ""} break
            lappend sites [lindex [snap $far $boxes] 0]
        }
    }
    return $sites
}

set kinds {
    inv2 INVx2_ASAP7_75t_L low
    inv4 INVx4_ASAP7_75t_L low
    buf2 BUFx2_ASAP7_75t_L low
    buf4 BUFx4_ASAP7_75t_L low
    nand2 NAND2x1_ASAP7_75t_L high
    nor2 NOR2x1_ASAP7_75t_L low
    aoi21 AOI21x1_ASAP7_75t_L low
    oai21 OAI21x1_ASAP7_75t_L high
    aoi22 AOI22x1_ASAP7_75t_L low
    xor2 XOR2x2_ASAP7_75t_L low
    sdfh SDFHx1_ASAP7_75t_L low
}
set gates_needed [expr {int(ceil(0.01 * $placed))}]
set height $pitch
while {1} {
    set sites [grid $height]
    set gates [expr {([llength $kinds] / 3 - 1) * [llength $sites]}]
    if {$gates >= $gates_needed && [llength $sites] >= 16} break
    puts "[llength $sites] clusters hold $gates spare gates, short of $gates_needed: a finer grid follows"
    set height [expr {round(0.9 * $height)}]
}
set sites [lsort -unique -command {apply {{a b} {
    if {[lindex $a 1] != [lindex $b 1]} {return [expr {[lindex $a 1] - [lindex $b 1]}]}
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $sites]
puts "Clusters: [llength $sites], [expr {([llength $kinds] / 3 - 1) * [llength $sites]}] spare gates against\
    $gates_needed needed"

# CLUSTERS
# Each cluster holds one spare of every kind, all LVT. Inputs are tied through the cluster's own ties, at most
# eight on one tie. NAND and OAI inputs go high and every other input low, so each cluster has both ties.
set ties {low {tielo TIELOx1_ASAP7_75t_L L} high {tiehi TIEHIx1_ASAP7_75t_L H}}
set tie_limit 8

proc make_inst {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot make $name of $master"
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set spares {}
set spare_flops {}
set tie_nets {}
set digits [expr {max(2, [string length [expr {[llength $sites] - 1}]])}]
set index 0
foreach site $sites {
    set cluster [format c%0${digits}d $index]
    incr index
    lassign $site x y
    set inputs [dict create low {} high {}]
    foreach {kind master tie} $kinds {
        set inst [make_inst $master spare_${cluster}_${kind}_0 $x $y]
        lappend spares $inst
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL}} continue
            if {[$mterm getName] eq "CLK"} continue
            dict lappend inputs $tie [$inst findITerm [$mterm getName]]
        }
        if {$kind eq "sdfh"} {
            lappend spare_flops $inst
        }
    }
    foreach tie {low high} {
        lassign [dict get $ties $tie] kind master pin
        set pins [dict get $inputs $tie]
        set count [expr {int(ceil(double([llength $pins]) / $tie_limit))}]
        for {set n 0} {$n < $count} {incr n} {
            set inst [make_inst $master spare_${cluster}_${kind}_$n $x $y]
            lappend spares $inst
            set net [odb::dbNet_create $block spare_${cluster}_${kind}_${n}_net]
            [$inst findITerm $pin] connect $net
            lappend tie_nets $net
            set share [expr {int(ceil(double([llength $pins]) / $count))}]
            foreach iterm [lrange $pins [expr {$n * $share}] [expr {($n + 1) * $share - 1}]] {
                $iterm connect $net
            }
        }
    }
}
puts "Spares: [llength $spares] cells in [llength $sites] clusters, [llength $spare_flops] flops,\
    [llength $tie_nets] tie nets"

# LEGALIZATION
# The start cells are locked while the spares are legalized into the gaps, and take their own status back.
proc lock_start_cells {status} {
    dict for {name state} $::start_status {
        if {$state eq "PLACED"} {
            set inst [$::block findInst $name]
            if {$inst ne "NULL"} {
                $inst setPlacementStatus $status
            }
        }
    }
}

if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
# Spares keep 2 um and a row clear of every clock buffer and clock gate, so that the held clock wires leave room
# for the spares' pins. In the first trial a spare flop stood beside a trunk buffer's output via stack.
set keepout_x [expr {round(2.0 * $dbu)}]
set keepout_y [[lindex [$block getRows] 0] getBBox]
set keepout_y [expr {[$keepout_y yMax] - [$keepout_y yMin]}]
set keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set box [[$driver getInst] getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
        [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]]
}

# Spares also stay off the clock wires of M1 and M2 and their vias. A spare flop under a leaf's M2 wire left its
# tie net no pin access once the leaf was held.
set margin [expr {round(0.1 * $dbu)}]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 2} continue
        set rect [$shape getBox]
        lappend keepouts [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
            [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
    }
}
set blockages [lmap box $keepouts {odb::dbBlockage_create $block {*}$box}]

lock_start_cells LOCKED
detailed_placement -max_displacement {40 10}
lock_start_cells PLACED
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $spares {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            error "[$inst getName] lies in a clock keep-out"
        }
    }
}
puts "Clock keep-outs: [llength $keepouts]"

# CLOCK
# A spare flop's clock pin joins the clock net of the nearest start flop, so that it is clocked in every mode
# and the tree keeps its buffers.
set start_flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [dict exists $start_status [$inst getName]]} {
        lappend start_flops [list $inst {*}[centre [$inst getBBox]]]
    }
}
set leaves [dict create]
foreach flop $spare_flops {
    set here [centre [$flop getBBox]]
    set best ""
    set best_distance -1
    foreach other $start_flops {
        set d [distance $here [lrange $other 1 2]]
        if {$best_distance < 0 || $d < $best_distance} {
            set best [lindex $other 0]
            set best_distance $d
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "[$best getName] has no clock net"
    }
    [$flop findITerm CLK] connect $leaf
    dict lappend leaves [$leaf getName] [$flop getName]
    puts [format "%s: clock %s of %s, %.1f um away" [$flop getName] [$leaf getName] [$best getName] \
        [um $best_distance]]
}
