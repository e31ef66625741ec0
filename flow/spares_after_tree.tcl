# SPARES AFTER THE CLOCK TREE
# With the tree built, spare flops that the tree builder left on leaves of their own join functional leaves, the
# spare cells and their tie nets are kept from every later repair, and the level's own hook, which repairs timing,
# follows.
# SPARE FLOPS ON FUNCTIONAL LEAVES
# The tree builder clusters sinks by place, so a spare flop far from functional flops can get a leaf of its own,
# which no functional flop shares (6 of the top's 32 in run R27). Such a flop joins the leaf of the nearest
# functional scan flop under the same clock root, so that it is clocked in every mode as its cluster's plan
# meant, and the leaf buffers left without a load go.
proc spare_clock_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc functional_flop {inst} {
    return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc leaf_has_functional_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [functional_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set functional {}
foreach inst [$block getInsts] {
    if {[functional_flop $inst]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            lappend functional [list $clock [spare_clock_root $clock] [$inst getBBox]]
        }
    }
}
set moved 0
set removed 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
foreach flop $spare_flops {
    set pin [$flop findITerm CLK]
    set leaf [$pin getNet]
    if {$leaf eq "NULL"} {
        error "spare flop [$flop getName] has no clock net"
    }
    if {[leaf_has_functional_flop $leaf]} continue
    set root [spare_clock_root $leaf]
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach entry $functional {
        lassign $entry net other_root other_box
        if {$other_root ne $root} continue
        set d [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + \
            abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "spare flop [$flop getName]: no functional flop under clock root [$root getName]"
    }
    $pin disconnect
    $pin connect $best
    incr moved
    puts [format "Spare flop %s: leaf %s had no functional flop, now on %s, %.1f um away" [$flop getName] \
        [$leaf getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    # The buffers that now drive nothing go, up to the first that still has a load.
    while {$leaf ne "NULL" && [llength [$leaf getITerms]] == 1} {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $leaf
        incr removed
        set leaf $input
    }
}
puts "Spare flops moved to functional leaves: $moved, clock buffers removed: $removed"

# KEPT FROM REPAIR
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_cells
    }
}
set spare_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_net [$net getName]]} {
        $net setDoNotTouch 1
        incr spare_nets
    }
}
if {!$spare_cells || !$spare_nets} {
    error "no spare cells or tie nets to keep from repair"
}
puts "Spares kept from repair: $spare_cells cells, $spare_nets tie nets"

source $::env(RELEASE_POST_CTS_TCL)
