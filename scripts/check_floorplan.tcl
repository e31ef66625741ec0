source [file join [file dirname [info script]] check_results.tcl]

proc level_of {layer} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] == 0} {
        error "$layer is not a routing layer"
    }
    return [$found getRoutingLevel]
}

# A setting is read from the level's flow settings as a plain assignment. A value that refers to another
# variable can't be read here, so it fails rather than being guessed.
proc setting {name} {
    set value ""
    set file [open $::env(CHECK_CONFIG)]
    foreach line [split [read $file] "\n"] {
        regsub {#.*} $line {} line
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key assigned] && $key eq $name} {
            set value $assigned
        }
    }
    close $file
    if {$value eq ""} {
        error "$name is not set in $::env(CHECK_CONFIG)"
    }
    if {[string match {*$*} $value]} {
        error "$name = $value refers to another variable"
    }
    return $value
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [lindex $b 0] && [$a xMin] < [lindex $b 2] && [$a yMax] > [lindex $b 1] \
        && [$a yMin] < [lindex $b 3]}]
}

proc lowest {values} {
    return [tcl::mathfunc::min {*}$values]
}

proc highest {values} {
    return [tcl::mathfunc::max {*}$values]
}

proc span {values} {
    set sorted [lsort -real $values]
    return [format "%.3f..%.3f" [lindex $sorted 0] [lindex $sorted end]]
}

# INPUTS
foreach variable {CHECK_LEVEL CHECK_DEF CHECK_CONFIG CHECK_MACRO_LEFS FLOW_HOME} {
    if {![info exists env($variable)] || [string trim $env($variable)] eq ""} {
        result input_$variable 0 missing "set"
        finish
    }
}
set level $env(CHECK_LEVEL)
if {$level ni {pce_bank pce_top}} {
    result input_CHECK_LEVEL 0 $level "pce_bank|pce_top"
    finish
}

set platform $env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs {*}$env(CHECK_MACRO_LEFS)
foreach file [concat $lefs [list $env(CHECK_DEF) $env(CHECK_CONFIG)]] {
    if {![file readable $file]} {
        result input_file 0 missing $file
        finish
    }
}

# A change in metal that uses spare cells lists every pin that it connects as "instance pin net". The spare
# flops named there must be on a chain.
set listed_spares {}
if {[info exists env(CHECK_USED)] && [string trim $env(CHECK_USED)] ne ""} {
    if {![file readable $env(CHECK_USED)]} {
        result input_used 0 missing $env(CHECK_USED)
        finish
    }
    set file [open $env(CHECK_USED)]
    set lines [split [read $file] "\n"]
    close $file
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+$} $line -> instance]} {
            result input_used 0 line_$number:[regsub -all {\s+} $line _] "instance_pin_net"
            finish
        }
        if {[string match spare_* $instance]} {
            lappend listed_spares $instance
        }
    }
    if {![llength $listed_spares]} {
        result input_used 0 no_spares_listed $env(CHECK_USED)
        finish
    }
    set listed_spares [lsort -unique $listed_spares]
}

if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $env(CHECK_DEF)
} message]} {
    result input_read 0 error [join [split $message] _]
    finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
item design_name {
    result design_name [expr {[$block getName] eq $level}] [$block getName] $level
}

# ROUTING LAYER SETTINGS
set signal_layer [dict get {pce_bank M6 pce_top M7} $level]
item settings_max_routing_layer {
    set layer [setting MAX_ROUTING_LAYER]
    result settings_max_routing_layer [expr {[level_of $layer] <= [level_of $signal_layer]}] $layer \
        "<=$signal_layer"
}

# PLACED OBJECTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins $bterm
    }
}

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}

# Every pin of a port must be placed, and a port passes only if all its shapes meet the rule.
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
            return {}
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

proc supply_wires {net} {
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend wires $box
            }
        }
    }
    return $wires
}

item pins_top_layer {
    set highest 0
    set unplaced {}
    foreach bterm $signal_pins {
        set boxes [pin_boxes $bterm]
        if {$boxes eq ""} {
            lappend unplaced [$bterm getName]
        }
        foreach box $boxes {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
    if {$unplaced ne ""} {
        result pins_top_layer 0 unplaced:[lindex $unplaced 0] "all placed"
    } else {
        result pins_top_layer [expr {$highest <= [level_of $signal_layer]}] M$highest "<=$signal_layer"
    }
}

# KEEP-OUTS
# The flow cuts the rows around each macro by its halo, so no standard cell may lie in that ring.
item keepout_halo {
    set halo_x [expr {[setting MACRO_ROWS_HALO_X] * $dbu}]
    set halo_y [expr {[setting MACRO_ROWS_HALO_Y] * $dbu}]
    set keepouts {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set inside {}
    foreach cell $cells {
        set box [$cell getBBox]
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                lappend inside [plain_name $cell]
                break
            }
        }
    }
    set value [llength $inside]
    if {$inside ne ""} {
        append value ":[lindex $inside 0]"
    }
    result keepout_halo [expr {$inside eq ""}] $value \
        [format "==0(halo_%.3fx%.3fum)" [um $halo_x] [um $halo_y]]
}

# SCAN FLOPS
# The reset synchronizer of the top stays out of the chains. So does every unused spare flop, whose name, or the
# last part of a hierarchical name, starts with spare_.
set exempt [dict get {pce_bank {} pce_top {u_reset_sync}} $level]
set scan_flops {}
set plain_flops {}
set spares 0
set used_flops 0
set found_spares [dict create]
foreach cell $cells {
    set name [plain_name $cell]
    if {[string match spare_* $name]} {
        dict set found_spares $name 1
    }
    set master [[$cell getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} continue
    if {$name in $listed_spares} {
        incr used_flops
    } elseif {[string match spare_* [lindex [split $name ./] end]]} {
        incr spares
        continue
    }
    set exempted 0
    foreach prefix $exempt {
        if {[string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0} {
            set exempted 1
        }
    }
    if {$exempted} continue
    if {[string match SDF* $master]} {
        lappend scan_flops $cell
    } else {
        lappend plain_flops $cell
    }
}
item scan_flops {
    set total [expr {[llength $scan_flops] + [llength $plain_flops]}]
    if {$total == 0} {
        error "no flops found"
    }
    set missing [lmap name $listed_spares {expr {[dict exists $found_spares $name] ? [continue] : $name}}]
    if {[llength $missing]} {
        error "listed spare [lindex $missing 0] is not in the layout"
    }
    set value "[llength $scan_flops]/$total,spare_flops_exempt=$spares"
    if {[llength $listed_spares]} {
        append value ",used_spare_flops=$used_flops"
    }
    if {$plain_flops ne ""} {
        append value ":[plain_name [lindex $plain_flops 0]]"
    }
    result scan_flops [expr {$plain_flops eq ""}] $value "all_scan(SDF*)"
}

# SCAN CHAINS
# A chain runs from a scan_in port through scan flops, and at the top through one chain of a bank, to a
# scan_out port. Buffers and inverters on the way, clock inverters that repair uses as buffers too, are looked
# through.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match SDF* [$master getName]]} {
            return flop:[$inst getName]
        }
        if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
            return block:[$inst getName]:$index
        }
        return other:[$master getName]/$pin
    }
    return loop
}

set expected_chains [dict get {pce_bank 4 pce_top 32} $level]
set stitch_required [expr {[info exists env(SCAN_STITCHED)] && $env(SCAN_STITCHED) in {1 yes}}]
item scan_chains {
    set next [dict create]
    set stitched 0
    foreach flop $scan_flops {
        set source [scan_source [[$flop findITerm SI] getNet]]
        dict lappend next $source flop:[$flop getName]
        if {$source ne "none" && ![string match other:TIE* $source]} {
            set stitched 1
        }
    }
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                dict lappend next [scan_source [$iterm getNet]] block:[$macro getName]:$index
            }
        }
    }
    set heads {}
    foreach bterm $signal_pins {
        if {[string match scan_out* [$bterm getName]]} {
            dict lappend next [scan_source [$bterm getNet]] out:[$bterm getName]
        }
        if {[string match scan_in* [$bterm getName]]} {
            lappend heads port:[$bterm getName]
        }
    }

    if {!$stitched && !$stitch_required} {
        result scan_chains 1 unstitched "==$expected_chains"
        return
    }

    set complete 0
    set chained 0
    set bad_blocks 0
    foreach head $heads {
        set current $head
        set flops 0
        set blocks 0
        set visited [dict create]
        while {[dict exists $next $current] && [llength [dict get $next $current]] == 1 \
            && ![dict exists $visited $current]} {
            dict set visited $current 1
            set current [lindex [dict get $next $current] 0]
            if {[string match flop:* $current]} {
                incr flops
            } elseif {[string match block:* $current]} {
                incr blocks
            }
        }
        if {[string match out:* $current]} {
            incr complete
            incr chained $flops
            if {$level eq "pce_top" && $blocks != 1} {
                incr bad_blocks
            }
        }
    }
    set unchained [expr {[llength $scan_flops] + [llength $plain_flops] - $chained}]
    set value "chains=$complete,unchained_flops=$unchained"
    if {$bad_blocks > 0} {
        append value ",chains_without_one_bank_chain=$bad_blocks"
    }
    result scan_chains [expr {$complete == $expected_chains && $unchained == 0 && $bad_blocks == 0}] $value \
        "==$expected_chains,all_flops_chained"
}

# BANK
if {$level eq "pce_bank"} {
    item utilization_pct {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} continue
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set core [$block getCoreArea]
        set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
        result utilization_pct [expr {$percent <= 62.0}] [format %.2f $percent] "<=62"
    }

    # SRAM m of every triple sits in memory column m. Each column is two rows, and each row is a back-to-back
    # pair with the mirrored SRAM on the west, so that both pin edges face the channel between them.
    set columns [dict create]
    item sram_count {
        foreach macro $macros {
            if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
                error "unexpected macro [plain_name $macro]"
            }
            if {![regexp {g_triple\[(\d+)\]\.u_triple\.g_sram\[(\d+)\]} [plain_name $macro] -> triple column]} {
                error "cannot tell the triple and column of [plain_name $macro]"
            }
            dict lappend columns $column [list $triple $macro]
        }
        result sram_count [expr {[llength $macros] == 12}] [llength $macros] "==12"
    }

    set pairs {}
    item sram_columns {
        set problem ""
        set previous_east ""
        foreach column {0 1 2} {
            if {![dict exists $columns $column]} {
                set problem column$column:empty
                break
            }
            set members [dict get $columns $column]
            set triples [lsort -integer [lmap member $members {lindex $member 0}]]
            if {$triples ne {0 1 2 3}} {
                set problem column$column:triples=[join $triples ,]
                break
            }
            set west [lowest [lmap member $members {[[lindex $member 1] getBBox] xMin}]]
            set east [highest [lmap member $members {[[lindex $member 1] getBBox] xMax}]]
            if {$previous_east ne "" && $west < $previous_east} {
                set problem column$column:not_east_of_column[expr {$column - 1}]
                break
            }
            set previous_east $east

            set rows [dict create]
            foreach member $members {
                set macro [lindex $member 1]
                dict lappend rows [[$macro getBBox] yMin] $macro
            }
            if {[dict size $rows] != 2 || [lsort -unique [lmap {y row} $rows {llength $row}]] ne 2} {
                set problem column$column:not_two_rows_of_two
                break
            }
            dict for {y row} $rows {
                set sorted [lsort -integer -index 0 [lmap macro $row {list [[$macro getBBox] xMin] $macro}]]
                lappend pairs [lmap entry $sorted {lindex $entry 1}]
            }
        }
        if {[dict size $columns] != 3 && $problem eq ""} {
            set problem columns=[join [dict keys $columns] ,]
        }
        result sram_columns [expr {$problem eq ""}] [expr {$problem eq "" ? "3x2x2" : $problem}] \
            "3_columns_of_triples_0..3,two_rows_of_a_pair"
    }

    item sram_orientation {
        set wrong {}
        foreach pair $pairs {
            lassign $pair west east
            if {[$west getOrient] ne "MY"} {
                lappend wrong [plain_name $west]:[$west getOrient]
            }
            if {[$east getOrient] ne "R0"} {
                lappend wrong [plain_name $east]:[$east getOrient]
            }
        }
        if {[llength $pairs] != 6} {
            error "[llength $pairs] pairs found, expected 6"
        }
        set value [expr {12 - [llength $wrong]}]/12
        if {$wrong ne ""} {
            append value ":[lindex $wrong 0]"
        }
        result sram_orientation [expr {$wrong eq ""}] $value "west_MY,east_R0"
    }

    # The pin edge is read from the placed pins, so a LEF with its pins elsewhere fails here too.
    proc pin_side {macro} {
        set box [$macro getBBox]
        set sides {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} {
                lappend sides west
            } elseif {[$pin xMax] == [$box xMax]} {
                lappend sides east
            } elseif {[$pin yMin] == [$box yMin]} {
                lappend sides south
            } elseif {[$pin yMax] == [$box yMax]} {
                lappend sides north
            } else {
                lappend sides inside
            }
        }
        return [lsort -unique $sides]
    }

    item sram_pin_edges {
        set facing 0
        set wrong {}
        foreach pair $pairs {
            lassign $pair west east
            if {[pin_side $west] eq "east" && [pin_side $east] eq "west"} {
                incr facing
            } else {
                lappend wrong [plain_name $west]:[join [pin_side $west] ,]
            }
        }
        set value $facing/[llength $pairs]
        if {$wrong ne ""} {
            append value ":[lindex $wrong 0]"
        }
        result sram_pin_edges [expr {$wrong eq "" && $facing == 6}] $value "pins_facing_the_channel"
    }

    item sram_channel_um {
        set widths {}
        foreach pair $pairs {
            lassign $pair west east
            lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        }
        set sorted [lsort -real $widths]
        result sram_channel_um [expr {[lindex $sorted 0] >= 12.0 && [lindex $sorted end] <= 16.0}] \
            [span $widths] "12.0..16.0"
    }

    # The band lies along the south edge, away from the pins on the north edge. Its two SRAM rows stand about one
    # cell row apart, so the lowest pin of an upper SRAM keeps its M4 spacing to the SRAM below.
    item sram_band_um {
        set core [$block getCoreArea]
        set bottom [lowest [lmap macro $macros {[$macro getBBox] yMin}]]
        set top [highest [lmap macro $macros {[$macro getBBox] yMax}]]
        set height [um [expr {$top - $bottom}]]
        set planned [expr {2 * [um [[[lindex $macros 0] getMaster] getHeight]]}]
        set offset [um [expr {$bottom - [$core yMin]}]]
        set gap [expr {$height - $planned}]
        result sram_band_um [expr {$gap >= 0.27 && $gap < 0.54 && $offset >= 0 && $offset < 0.5}] \
            [format "%.3f@%.3f" $height $offset] \
            [format "%.3f+0.27..0.54@0..0.5_from_south_core_edge" $planned]
    }

    item pins_north_m5 {
        set wrong {}
        foreach bterm $signal_pins {
            set boxes [pin_boxes $bterm]
            if {$boxes eq ""} {
                lappend wrong [$bterm getName]:unplaced
            }
            foreach box $boxes {
                if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5"} {
                    lappend wrong [$bterm getName]:[[$box getTechLayer] getName]
                    break
                }
            }
        }
        set value [expr {[llength $signal_pins] - [llength $wrong]}]/[llength $signal_pins]
        if {$wrong ne ""} {
            append value ":[lindex $wrong 0]"
        }
        result pins_north_m5 [expr {$wrong eq "" && $signal_pins ne ""}] $value "all_on_north_edge_M5"
    }

    item supply_top_layer {
        set highest 0
        foreach net $supply_nets {
            foreach box [supply_wires $net] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
        if {$highest == 0} {
            error "no supply wires"
        }
        result supply_top_layer [expr {$highest <= 6}] M$highest "<=M6"
    }

    # Mirroring about the centre line maps y to (die bottom + die top - y), and every M6 strap must land on a
    # strap of its own net with the same extent.
    item m6_straps_symmetric {
        set straps {}
        foreach net $supply_nets {
            foreach box [supply_wires $net] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set mirror [expr {[$die yMin] + [$die yMax]}]
        set matched 0
        foreach strap $straps {
            lassign $strap net x1 y1 x2 y2
            if {[lsearch -exact $straps [list $net $x1 [expr {$mirror - $y2}] $x2 [expr {$mirror - $y1}]]] >= 0} {
                incr matched
            }
        }
        set nets [lsort -unique [lmap strap $straps {lindex $strap 0}]]
        result m6_straps_symmetric [expr {$matched == [llength $straps] && [llength $nets] == 2}] \
            $matched/[llength $straps] [format "mirror_about_y=%.3f,both_supplies" [um [expr {$mirror / 2.0}]]]
    }
}

# TOP
if {$level eq "pce_top"} {
    item die_aspect {
        set ratio [expr {double([$die dx]) / [$die dy]}]
        result die_aspect [expr {$ratio >= 1.7 && $ratio <= 2.3}] [format %.3f $ratio] "1.7..2.3"
    }

    set banks [dict create]
    item bank_count {
        foreach macro $macros {
            if {[[$macro getMaster] getName] eq "pce_bank" \
                && [regexp {^g_bank\[(\d+)\]\.u_bank$} [plain_name $macro] -> index]} {
                dict set banks $index $macro
            }
        }
        result bank_count [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] [dict size $banks] \
            {g_bank[0..7].u_bank}
    }
    if {[dict size $banks] != 8} {
        finish
    }
    proc bank_box {index} {
        return [[dict get $::banks $index] getBBox]
    }

    item bank_orientation {
        set wrong {}
        dict for {index bank} $banks {
            set planned [expr {$index < 4 ? "R0" : "MX"}]
            if {[$bank getOrient] ne $planned} {
                lappend wrong g_bank\[$index\]:[$bank getOrient]
            }
        }
        set value [expr {8 - [llength $wrong]}]/8
        if {$wrong ne ""} {
            append value ":[lindex $wrong 0]"
        }
        result bank_orientation [expr {$wrong eq ""}] $value "0..3_R0,4..7_MX"
    }

    item bank_rows {
        set south [lsort -unique [lmap index {0 1 2 3} {[bank_box $index] yMin}]]
        set north [lsort -unique [lmap index {4 5 6 7} {[bank_box $index] yMin}]]
        set ok [expr {[llength $south] == 1 && [llength $north] == 1 && [[bank_box 0] yMax] <= [lindex $north 0]}]
        result bank_rows $ok [format "south@%s,north@%s" [join [lmap y $south {um $y}] /] \
            [join [lmap y $north {um $y}] /]] "0..3_in_one_south_row,4..7_in_one_north_row"
    }

    item bank_columns {
        set ok 1
        foreach column {0 1 2 3} {
            if {[[bank_box $column] xMin] != [[bank_box [expr {$column + 4}]] xMin]} {
                set ok 0
            }
            if {$column > 0 && [[bank_box $column] xMin] <= [[bank_box [expr {$column - 1}]] xMin]} {
                set ok 0
            }
        }
        result bank_columns $ok [join [lmap column {0 1 2 3} {format %.3f [um [[bank_box $column] xMin]]}] /] \
            "bank_b_in_column_b_mod_4"
    }

    item channel_um {
        set widths {}
        foreach row {0 4} {
            foreach column {0 1 2} {
                set west [expr {$row + $column}]
                lappend widths [um [expr {[[bank_box [expr {$west + 1}]] xMin] - [[bank_box $west] xMax]}]]
            }
        }
        set sorted [lsort -real $widths]
        result channel_um [expr {[lindex $sorted 0] >= 0 && [lindex $sorted end] <= 12.0}] [span $widths] "0..12"
    }

    # The spine needs the tracks of its east-west wires: a quarter of M2 and half of M4 and M6, of which the
    # through wires may take half, for 351 wires at each column boundary.
    set spine_low [[bank_box 0] yMax]
    set spine_high [[bank_box 4] yMin]
    item spine_height_um {
        set tracks_per_um 0.0
        foreach {layer share} {M2 0.25 M4 0.5 M6 0.5} {
            set tracks_per_um [expr {$tracks_per_um + $share / [um [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
        }
        set needed [expr {351 / (0.5 * $tracks_per_um)}]
        set height [um [expr {$spine_high - $spine_low}]]
        result spine_height_um [expr {$height >= $needed && $height <= 30.0}] [format %.3f $height] \
            [format "%.3f..30.000" $needed]
    }

    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set reach [expr {100 * $dbu}]
    set groups {
        pins_west {{in_* clk rst_n scan_en scan_in*} west}
        pins_east {{est_* scan_out*} east}
        pins_south {{ts_south*} south}
        pins_north {{ts_north*} north}
    }
    proc pin_in_place {box side} {
        global die spine_low spine_high centre_x reach
        switch $side {
            west {
                return [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
            }
            east {
                return [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
            }
            south {
                return [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $centre_x - $reach \
                    && [$box xMax] <= $centre_x + $reach}]
            }
            north {
                return [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $centre_x - $reach \
                    && [$box xMax] <= $centre_x + $reach}]
            }
        }
    }
    set assigned {}
    foreach {name group} $groups {
        item $name {
            lassign $group patterns side
            set members {}
            foreach bterm $signal_pins {
                foreach pattern $patterns {
                    if {[string match $pattern [$bterm getName]]} {
                        lappend members $bterm
                        break
                    }
                }
            }
            lappend assigned {*}$members
            set wrong {}
            foreach bterm $members {
                set boxes [pin_boxes $bterm]
                if {$boxes eq ""} {
                    lappend wrong [$bterm getName]:unplaced
                }
                foreach box $boxes {
                    if {![pin_in_place $box $side]} {
                        lappend wrong [$bterm getName]
                        break
                    }
                }
            }
            set value [expr {[llength $members] - [llength $wrong]}]/[llength $members]
            if {$wrong ne ""} {
                append value ":[lindex $wrong 0]"
            }
            set limit [expr {$side in {west east} ? "${side}_edge_within_spine" : "${side}_edge_middle_200um"}]
            result $name [expr {$wrong eq "" && $members ne ""}] $value $limit
        }
    }
    item pins_assigned {
        set left {}
        foreach bterm $signal_pins {
            if {$bterm ni $assigned} {
                lappend left [$bterm getName]
            }
        }
        result pins_assigned [expr {$left eq ""}] [llength $left][expr {$left eq "" ? "" : ":[lindex $left 0]"}] \
            "every_port_in_a_pin_group"
    }

    item supply_layers {
        set highest 0
        set found {}
        foreach net $supply_nets {
            set layers {}
            foreach box [supply_wires $net] {
                set layer [[$box getTechLayer] getRoutingLevel]
                set highest [expr {max($highest, $layer)}]
                lappend layers $layer
            }
            if {8 in $layers && 9 in $layers} {
                lappend found [$net getName]
            }
        }
        result supply_layers [expr {[llength $found] == 2 && $highest == 9}] \
            [join $found ,]_on_M8_M9,top=M$highest "VDD_and_VSS_on_M8_and_M9,top=M9"
    }

    # The side channels carry no logic. The central channel holds the timestamp stations at its ends.
    item keepout_side_channels {
        set channels {}
        foreach row {0 4} {
            foreach column {0 2} {
                set west [bank_box [expr {$row + $column}]]
                set east [bank_box [expr {$row + $column + 1}]]
                lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
            }
        }
        set inside {}
        foreach cell $cells {
            foreach channel $channels {
                if {[overlaps [$cell getBBox] $channel]} {
                    lappend inside [plain_name $cell]
                    break
                }
            }
        }
        result keepout_side_channels [expr {$inside eq ""}] \
            [llength $inside][expr {$inside eq "" ? "" : ":[lindex $inside 0]"}] "==0"
    }

    # Station 1 sits at the south end of the south row's central channel, station 2 at the die centre and
    # station 3 at the north end of the north row's central channel. A station passes when the centre of its
    # cells lies within 20 um of its place.
    set channel_x [expr {([[bank_box 1] xMax] + [[bank_box 2] xMin]) / 2.0}]
    set places [list \
        1 [list $channel_x [[bank_box 1] yMin]] \
        2 [list $centre_x [expr {($spine_low + $spine_high) / 2.0}]] \
        3 [list $channel_x [[bank_box 5] yMax]]]
    foreach {station place} $places {
        item ts_station${station}_um {
            set x 0.0
            set y 0.0
            set count 0
            foreach cell $cells {
                set name [plain_name $cell]
                if {[string first u_ts_station$station. $name] == 0 || [string first u_ts_station$station/ $name] == 0} {
                    set box [$cell getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count == 0} {
                error "no cells of u_ts_station$station"
            }
            lassign $place planned_x planned_y
            set distance [um [expr {hypot($x / $count - $planned_x, $y / $count - $planned_y)}]]
            result ts_station${station}_um [expr {$distance <= 20.0}] [format %.3f $distance] \
                [format "<=20_from_(%.3f,%.3f)" [um $planned_x] [um $planned_y]]
        }
    }
}

finish
