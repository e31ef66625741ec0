set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks_per_row 4
set bank_chains 4

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driven_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# BANKS
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_bank"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "cannot tell the bank number of [$inst getName]"
    }
    dict set banks $bank $inst
}
set bank_count [dict size $banks]
if {$bank_count != 2 * $banks_per_row} {
    error "expected [expr {2 * $banks_per_row}] instances of pce_bank, found $bank_count"
}
set chains [expr {$bank_count * $bank_chains}]

# SCAN FLOPS
# Each flop goes by the centre of its cell as global placement left it. The reset synchronizer has no scan twin
# and stays out.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops [list $inst {*}[centre $inst]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
    error "found $count scan flops for $chains chains"
}

# CHAIN LENGTHS
# Every stage inverts, because the scan flop has only QN. Each chain takes an even share of the top's flops, so
# that the bank chain's data reaches scan_out uninverted, and the shares differ by two flops at most.
set lengths [lrepeat $chains [expr {2 * ($count / (2 * $chains))}]]
set left [expr {$count - [tcl::mathop::+ {*}$lengths]}]
for {set chain 0} {$left > 0} {incr chain} {
    set step [expr {min(2, $left)}]
    lset lengths $chain [expr {[lindex $lengths $chain] + $step}]
    incr left -$step
}
proc chain_total {lengths first last} {
    return [tcl::mathop::+ {*}[lrange $lengths $first $last]]
}

# SHARES
# The flops are cut into four column groups from the west, each as large as the chains of its two banks. A column
# group gives its southern flops to the south bank and the rest to the north bank, and a bank's flops are cut
# into strips from the west, one a chain.
set flops [lsort -integer -index 1 $flops]
set members [dict create]
set first 0
for {set column 0} {$column < $banks_per_row} {incr column} {
    set south $column
    set north [expr {$column + $banks_per_row}]
    set south_size [chain_total $lengths [expr {$south * $bank_chains}] [expr {($south + 1) * $bank_chains - 1}]]
    set north_size [chain_total $lengths [expr {$north * $bank_chains}] [expr {($north + 1) * $bank_chains - 1}]]
    set group [lrange $flops $first [expr {$first + $south_size + $north_size - 1}]]
    incr first [expr {$south_size + $north_size}]
    set group [lsort -integer -index 2 $group]
    foreach bank [list $south $north] part [list [lrange $group 0 [expr {$south_size - 1}]] \
        [lrange $group $south_size end]] {
        set part [lsort -integer -index 1 $part]
        set start 0
        for {set k 0} {$k < $bank_chains} {incr k} {
            set chain [expr {$bank * $bank_chains + $k}]
            set length [lindex $lengths $chain]
            dict set members $chain [lrange $part $start [expr {$start + $length - 1}]]
            incr start $length
        }
    }
}

# CHAIN ORDER
# A chain starts at its bank's scan_out pin and goes on to the nearest flop not yet taken.
proc tour {start flops} {
    lassign $start x y
    set order {}
    set length 0
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
        incr length $best_distance
    }
    return [list $order $length]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORT PATHS
# Placement left only buffers and pairs of inverters between a bank's scan_out pin and its port. They go, and the
# port gets a buffer of its own beside its pin, like every other port.
proc port_path {bterm} {
    set net [$bterm getNet]
    set nets {}
    set buffers {}
    set inverters 0
    while {1} {
        lappend nets $net
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength [driven_sinks $net]] + [llength [$net getBTerms]] != 1} {
            error "the path to [$bterm getName] has [llength $drivers] drivers or branches at [$net getName]"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inverters
        } elseif {![string match BUF* $master]} {
            if {$inverters % 2} {
                error "the path to [$bterm getName] has an odd number of inverters"
            }
            return [list $driver $nets $buffers]
        }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# STITCH
set wire_length 0
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bank [expr {$chain / $bank_chains}]
    set k [expr {$chain % $bank_chains}]
    set bank_inst [dict get $banks $bank]
    set bank_pin [$bank_inst findITerm "scan_out\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    lassign [port_path $scan_out] driver nets buffers
    if {$driver ne $bank_pin} {
        error "scan_out\[$chain\] is driven by [[$driver getInst] getName]/[[$driver getMTerm] getName],\
            not by [$bank_inst getName]/scan_out\[$k\]"
    }
    set port_net [lindex $nets 0]
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }
    $bank_pin disconnect

    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    $bank_pin connect $previous
    lassign [tour [pin_centre $bank_pin] [dict get $members $chain]] order length
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
    }

    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set x [expr {min([$core xMax] - [$buffer getWidth], max([$core xMin], [$pin_box xMin]))}]
    set y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net

    incr wire_length $length
    lappend chain_lengths [llength $order]
    puts [format "Scan chain %d: bank %d chain %d, then %d top flops over %.0f um" $chain $bank $k \
        [llength $order] [expr {double($length) / $dbu}]]
}
puts [format "Scan chains: %d top flops in %d chains of %d to %d, %.0f um of wire between them" $count $chains \
    [tcl::mathfunc::min {*}$chain_lengths] [tcl::mathfunc::max {*}$chain_lengths] \
    [expr {double($wire_length) / $dbu}]]
