# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# As in the flow, the shift paths keep their hold checks, and repairs keep to the flow's cells.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */BUFx*_ASAP7_75t_R]
source [file join [file dirname [info script]] data_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [centre [$driver getBBox]]
    }
    foreach bterm [$net getBTerms] {
        return [centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
    error "[$net getName] has no driver"
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# The start layout's own cells stay where they are. They are locked while the new cells are legalized, and take
# their own status back before the database is written.
set start_status [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_master [$inst getName] [$inst getMaster]
}

# A net is routed again where its pins differ from the start layout's.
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

# CONES
# Each line is a Tcl list: a changed register, a net from outside the cones, or a cell of the cones.
set targets {}
set sources {}
set cells {}
set file [open $::env(ECO1_CONES)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    switch [lindex $line 0] {
        target {lappend targets [lrange $line 1 end]}
        source {lappend sources [lrange $line 1 end]}
        cell {lappend cells [lrange $line 1 end]}
        default {error "cannot read the cone line: $line"}
    }
}
close $file
puts "Cones: [llength $targets] registers, [llength $cells] cells, [llength $sources] nets from outside"

remove_fillers
global_route -start_incremental

# REGISTERS
# New registers are scan twins of the synthesized flops under the same names, and the D pins of the others are
# freed from their old cones.
set nets [dict create]
set old_inputs {}
set new_flops {}
foreach target $targets {
    lassign $target name master new d_key qn_key
    if {![regsub {^DFF([HL])QN(x\d)_} $master {SDF\1\2_} twin]} {
        error "$name: no scan twin for $master"
    }
    set inst [$block findInst $name]
    if {$new} {
        if {$inst ne "NULL"} {
            error "$name is new in the patched netlist but already in the layout"
        }
        # The start layout keeps the brackets of register names escaped, and the new flops follow it.
        set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
        lappend new_flops $inst
        set qn [odb::dbNet_create $block $qn_key]
        [$inst findITerm QN] connect $qn
        dict set nets $qn_key $qn
    } else {
        if {$inst eq "NULL"} {
            error "register $name of the patched netlist is not in the layout"
        }
        set pin [$inst findITerm D]
        set old [$pin getNet]
        lappend old_inputs $old
        $pin disconnect
    }
}

# OUTSIDE NETS
# Every net that enters the cones is found in the layout by its driving register, bank pin or port. An input
# port enters through its own buffer. Each such net then feeds the new logic through a buffer of its own beside
# its driver, because the new loads on u_input.word_pkt alone took 70 ps from a path into u_shifter.
set boundary_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
foreach source $sources {
    lassign $source key kind name pin
    switch $kind {
        new_register {
            if {![dict exists $nets $key]} {
                error "new register $name is read by the cones but not among the changed registers"
            }
            continue
        }
        register - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "$kind $name, which drives the cones, is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$name/$pin, which drives the cones, has no net in the layout"
            }
            set net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "port $name, which drives the cones, is not in the layout"
            }
            set net [$bterm getNet]
            set loads [sinks $net]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        default {error "unknown kind $kind of $key"}
    }
    set buffer [odb::dbInst_create $block $boundary_buffer "${key}_buffer"]
    [$buffer findITerm A] connect $net
    dict set nets $key [odb::dbNet_create $block $key]
    [$buffer findITerm Y] connect [dict get $nets $key]
    lassign [driver_place $net] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# CELLS
foreach cell $cells {
    lassign $cell name master connections
    set lib_cell [$db findMaster $master]
    if {$lib_cell eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot make $name of $master"
    }
    set inst [odb::dbInst_create $block $lib_cell $name]
    foreach {pin key} $connections {
        if {![dict exists $nets $key]} {
            dict set nets $key [odb::dbNet_create $block $key]
        }
        set net [dict get $nets $key]
        [$inst findITerm $pin] connect $net
    }
}
foreach target $targets {
    lassign $target name master new d_key
    if {![dict exists $nets $d_key]} {
        error "$name: its D net $d_key is not made by the cones"
    }
    [[$block findInst $name] findITerm D] connect [dict get $nets $d_key]
}
dict for {key net} $nets {
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
        error "net $key of the cones has no driver"
    }
}

# DEAD CELLS
# A cell of the old cones whose outputs drive nothing goes, and so do the buffers in front of it.
set work [lmap net $old_inputs {$net getName}]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [sinks $net]] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [is_flop $inst] || [string match DFF* [$master getName]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks [$iterm getNet]]]} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend work [$input getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# PLACEMENT
# A new cell starts at the mean of what it connects to, the drivers of the outside nets and the D pins of the
# kept registers staying put, and is then legalized among locked neighbours.
set fixed [dict create]
foreach target $targets {
    lassign $target name master new d_key
    if {!$new} {
        dict lappend fixed $d_key [centre [[[$block findInst $name] findITerm D] getBBox]]
    }
}
foreach source $sources {
    set key [lindex $source 0]
    if {[lindex $source 1] ne "new_register"} {
        dict lappend fixed $key [driver_place [dict get $nets $key]]
    }
}
set movable [lsort [concat [lmap cell $cells {lindex $cell 0}] [lmap inst $new_flops {$inst getName}]]]
set members [dict create]
foreach name $movable {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [dict exists $nets [$net getName]]} {
            dict lappend members [$net getName] $name
        }
    }
}
set sum_x 0
set sum_y 0
set count 0
dict for {key places} $fixed {
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
    }
}
set place [dict create]
foreach name $movable {
    dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 200} {incr round} {
    foreach name $movable {
        set x 0.0
        set y 0.0
        set weight 0
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $nets [$net getName]]} continue
            set key [$net getName]
            set points {}
            if {[dict exists $fixed $key]} {
                lappend points {*}[dict get $fixed $key]
            }
            foreach other [dict get $members $key] {
                if {$other ne $name} {
                    lappend points [dict get $place $other]
                }
            }
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr weight
            }
        }
        if {$weight} {
            dict set place $name [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
        }
    }
}
foreach name $movable {
    set inst [$block findInst $name]
    lassign [dict get $place $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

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

proc legalize {} {
    lock_start_cells LOCKED
    detailed_placement -max_displacement {60 20}
    lock_start_cells PLACED
}

if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize

# CLOCK AND SCAN ENABLE
# A new flop takes the scan enable of the nearest flop of the start layout. The new flops share the clock leaf of
# the flop nearest to their centre, so the tree stays as built and the counter's paths see no skew. Each on its
# own nearest leaf, the counter lost 16 ps of setup between two leaves.
set start_flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [dict exists $start_status [$inst getName]]} {
        lappend start_flops [list [$inst getName] {*}[centre [$inst getBBox]]]
    }
}
set start_flops [lsort -index 0 $start_flops]

proc nearest_flop {here} {
    set best ""
    set best_distance -1
    foreach flop $::start_flops {
        set d [distance $here [lrange $flop 1 2]]
        if {$best_distance < 0 || $d < $best_distance} {
            set best [lindex $flop 0]
            set best_distance $d
        }
    }
    return [list [$::block findInst $best] $best_distance]
}

set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
set sum_x 0
set sum_y 0
foreach inst $new_flops {
    lassign [centre [$inst getBBox]] x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
lassign [nearest_flop $middle] neighbour
set leaf [[$neighbour findITerm CLK] getNet]
puts "New flops: clock leaf [$leaf getName] of [$neighbour getName]"
foreach inst $new_flops {
    [$inst findITerm CLK] connect $leaf
    lassign [nearest_flop [centre [$inst getBBox]]] neighbour distance
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts [format "%s: scan enable %s from %s, %.1f um away" [$inst getName] \
        [[[$inst findITerm SE] getNet] getName] [$neighbour getName] [expr {double($distance) / $dbu}]]
}

# SCAN CHAINS
# Each chain runs from its bank's scan_out pin through the top's flops to its port. The scan inputs that it
# reaches are found through buffers and inverters.
proc scan_sinks {net} {
    set found {}
    set work [list $net]
    set seen [dict create]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend work $output
                }
            }
        }
    }
    return $found
}

proc scan_chains {} {
    set chains {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$::block getInsts] {expr {[[$inst getMaster] getName] eq "pce_bank" ? $inst : [continue]}}]] {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        for {set k 0} {$k < 4} {incr k} {
            set net [[$inst findITerm "scan_out\[$k\]"] getNet]
            set links {}
            while {1} {
                set found [scan_sinks $net]
                if {[llength $found] != 1} {
                    error "chain [expr {4 * $bank + $k}] branches or ends at [$net getName]"
                }
                lassign [lindex $found 0] kind pin
                if {$kind eq "port"} {
                    lappend links [list $net port $pin]
                    break
                }
                lappend links [list $net flop $pin]
                set net [[[$pin getInst] findITerm QN] getNet]
            }
            dict set chains [expr {4 * $bank + $k}] $links
        }
    }
    return $chains
}

set chains [scan_chains]

# The new flops go in pairs, so that every chain keeps an even number of inverting stages. A pair takes the
# link of a chain with the fewest flops that its detour lengthens least, and each chain takes one pair at most.
# A flop more in a chain weighs as much as 25 um of detour.
set flop_weight [expr {25 * $dbu}]
set unpaired $new_flops
if {[llength $unpaired] % 2} {
    error "an odd number of new flops, [llength $unpaired], cannot keep every chain even"
}
set pairs {}
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set unpaired [lrange $unpaired 1 end]
    set here [centre [$first getBBox]]
    set best 0
    set best_distance -1
    set index 0
    foreach other $unpaired {
        set d [distance $here [centre [$other getBBox]]]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    lappend pairs [list $first [lindex $unpaired $best]]
    set unpaired [lreplace $unpaired $best $best]
}

set lengths [dict create]
dict for {chain links} $chains {
    dict set lengths $chain [expr {[llength $links] - 1}]
}
set used [dict create]
set scan_pins {}
foreach pair $pairs {
    set best ""
    set best_cost -1
    dict for {chain links} $chains {
        if {[dict exists $used $chain]} continue
        foreach link $links {
            if {[lindex $link 1] ne "flop"} continue
            set from [driver_place [[lindex $link 2] getNet]]
            set to [centre [[lindex $link 2] getBBox]]
            foreach order [list $pair [lreverse $pair]] {
                lassign $order first second
                set a [centre [$first getBBox]]
                set b [centre [$second getBBox]]
                set cost [expr {[distance $from $a] + [distance $a $b] + [distance $b $to] - [distance $from $to] \
                    + $flop_weight * [dict get $lengths $chain]}]
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best [list $chain $link $order]
                    set best_cost $cost
                }
            }
        }
    }
    lassign $best chain link order
    set pin [lindex $link 2]
    lassign $order first second
    set net [$pin getNet]
    $pin disconnect
    [$first findITerm SI] connect $net
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    $pin connect [[$second findITerm QN] getNet]
    dict set used $chain 1
    lappend scan_pins [$first findITerm SI] [$second findITerm SI] $pin
    dict incr lengths $chain 2
    puts [format "Scan chain %d, %d top flops: %s and %s before %s, %.1f um of detour" $chain \
        [expr {[dict get $lengths $chain] - 2}] [$first getName] [$second getName] [[$pin getInst] getName] \
        [expr {double($best_cost - $flop_weight * ([dict get $lengths $chain] - 2)) / $dbu}]]
}

set lengths {}
dict for {chain links} [scan_chains] {
    set length [expr {[llength $links] - 1}]
    if {$length % 2} {
        error "scan chain $chain has $length top flops, an odd number"
    }
    lappend lengths $length
}
puts "Scan chains: [tcl::mathop::+ {*}$lengths] top flops, [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths] a chain, every chain even"

# SETUP
# The counter of DROPPED comes from synthesis as a ripple chain, which misses the period by about 100 ps, so the
# new logic is repaired for setup as the flow repairs its own. Every cell and net of the start layout is
# dont_touch meanwhile, and no cell moves, so that the repair changes the new logic alone and leaves the clock tree.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_pins [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
estimate_parasitics -placement
set setup_target 15.0
repair_timing -setup -setup_margin $setup_target -hold_margin 0 -skip_cell_moves -skip_last_gasp \
    -skip_placing_again
foreach object $kept {
    $object setDoNotTouch 0
}
legalize

# HOLD
# The new paths are timed on estimated wires. An end short of the target gets buffers in front of it, while
# setup keeps the same target.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack {iterm delay corner} {
    with_output_to_variable text [list report_checks -to [get_pins [pin_name $iterm]] -path_delay $delay \
        -scene $corner -format end -digits 4]
    if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> value]} {
        error "no $delay check at [pin_name $iterm] at the $corner corner"
    }
    return $value
}

proc worst {iterm delay} {
    return [expr {min([slack $iterm $delay slow], [slack $iterm $delay fast])}]
}

set endpoints {}
foreach target $targets {
    lappend endpoints [[$block findInst [lindex $target 0]] findITerm D]
}
lappend endpoints {*}$scan_pins

estimate_parasitics -placement
set hold_target 15.0
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set buffers 0
foreach iterm $endpoints {
    set hold [worst $iterm min]
    set setup [worst $iterm max]
    set start [format "setup %.1f, hold %.1f" $setup $hold]
    set inserted 0
    while {$hold < $hold_target && $inserted < 4} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $hold_buffer "eco1_hold_$buffers"]
        set buffer_net [odb::dbNet_create $block "eco1_hold_net_$buffers"]
        lassign [centre [$iterm getBBox]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $iterm connect $buffer_net
        incr buffers
        incr inserted
        estimate_parasitics -placement
        set hold [worst $iterm min]
        set setup [worst $iterm max]
        if {$setup < $setup_target} {
            puts "Warning: [pin_name $iterm] has setup $setup after a hold buffer"
            break
        }
    }
    puts [format "%s: %s, now setup %.1f, hold %.1f after %d buffers" [pin_name $iterm] $start $setup $hold \
        $inserted]
}
if {$buffers} {
    legalize
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again. Fill goes back afterwards.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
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

# The router can stop on nets that were not touched, at a pin that it finds no access to. Those nets lose their
# wires too, and the route is run again.
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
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
    route
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
# Fill is left out of the counts.
set added {}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_status [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set removed {}
set resized {}
foreach name [lsort [dict keys $start_master]] {
    set master [dict get $start_master $name]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![dict exists $present $name]} {
        lappend removed $name
    } elseif {[[$block findInst $name] getMaster] ne $master} {
        lappend resized $name
    }
}
puts "ECO 1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $rerouted] nets routed again"
puts "Cells added: [lsort $added]"
puts "Cells removed: $removed"
puts "Nets routed again: $rerouted"
foreach iterm $endpoints {
    puts [format "New path to %s: setup %.1f, hold %.1f (estimated)" [pin_name $iterm] [worst $iterm max] \
        [worst $iterm min]]
}

# OUTPUTS
set results $::env(ECO1_RESULTS)
file mkdir $results
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
set file [open $results/eco1_cells.txt w]
puts $file [join [lsort $added] \n]
close $file
