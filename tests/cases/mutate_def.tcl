foreach lef $env(MUTATE_LEFS) {
    read_lef $lef
}
read_def $env(MUTATE_IN)
set block [ord::get_db_block]

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

# A fixed macro must be released before it can be turned. It is turned in place, so that only its
# orientation differs from the placed design.
proc turn {name orientation} {
    set inst [find_inst $name]
    set status [$inst getPlacementStatus]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus $status
}

# The pin keeps its layer and size and moves to the middle of the named edge.
proc move_pin {name edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    switch $edge {
        south {
            set x [expr {([$die xMin] + [$die xMax]) / 2}]
            odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
        }
        west {
            set y [expr {([$die yMin] + [$die yMax]) / 2}]
            odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
        }
    }
    $bpin setPlacementStatus PLACED
}

switch $env(MUTATION) {
    sram_turned {
        turn {g_triple[0].u_triple.g_sram[1].u_sram.u_macro} R0
    }
    si_cut {
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend flops [list [string map {\\ {}} [$inst getName]] $inst]
            }
        }
        set scan_input [[lindex [lsort -index 0 $flops] 0 1] findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
    }
    pin_south {
        move_pin est_valid south
    }
    bank_turned {
        turn {g_bank[5].u_bank} R0
    }
    pin_west {
        move_pin est_valid west
    }
    default {
        error "unknown mutation $env(MUTATION)"
    }
}
write_def $env(MUTATE_OUT)
