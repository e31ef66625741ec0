set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains 4

# SCAN FLOPS
# Each flop goes by the centre of its cell as global placement left it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
    error "found $count scan flops for $chains chains"
}

# CHAIN LENGTHS
# ASAP7's scan flop has only QN, so every stage inverts. Lengths are kept even, so that each chain passes its
# data to scan_out uninverted, and the chains differ by two flops at most (one if the count is odd).
set lengths [lrepeat $chains [expr {2 * ($count / (2 * $chains))}]]
set left [expr {$count - [tcl::mathop::+ {*}$lengths]}]
for {set chain 0} {$left > 0} {incr chain} {
    set step [expr {min(2, $left)}]
    lset lengths $chain [expr {[lindex $lengths $chain] + $step}]
    incr left -$step
}

# CHAIN ORDER
# Chain i takes the i-th strip of flops from the west. A strip is cut into an even number of columns, run
# north to south and back in turn, so that a chain starts and ends at the north edge beside the scan pins. The
# column width balances the length of the columns against the zigzag within them.
set height [expr {double([$core dy])}]
set flops [lsort -integer -index 1 $flops]
set first 0
set orders {}
foreach length $lengths {
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set west [lindex $strip 0 1]
    set width [expr {max(1.0, [lindex $strip end 1] - $west)}]
    set pitch [expr {sqrt(3.0 * $width * $height / $length)}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2)))}]
    set column_flops [lrepeat $columns {}]
    foreach flop $strip {
        set column [expr {min($columns - 1, int(($columns * ([lindex $flop 1] - $west)) / $width))}]
        lset column_flops $column [linsert [lindex $column_flops $column] end $flop]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 2 [lindex $column_flops $column]] {
            lappend order [lindex $flop 0]
        }
    }
    lappend orders $order
}

# PORT BUFFERS
# The scan ports get a buffer each, like every other port. The tie cells that held scan_out low go.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set row_top [expr {[$core yMax] - [$buffer getHeight]}]
proc port_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# STITCH
set wire_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set in_buffer [port_buffer $block $buffer "scan_in_buffer_$chain" [pin_x $scan_in] $row_top]
    [$in_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm Y] connect $previous
    set previous_x [pin_x $scan_in]
    set previous_y [$core yMax]

    foreach flop [lindex $orders $chain] {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr wire_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$out_net getITerms]] != 0} {
        error "scan_out\[$chain\] still has a driver after its tie cell was removed"
    }
    set out_buffer [port_buffer $block $buffer "scan_out_buffer_$chain" [pin_x $scan_out] $row_top]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts [format "Scan chain %d: %d flops, %s" $chain [llength [lindex $orders $chain]] \
        [expr {[llength [lindex $orders $chain]] % 2 ? "inverting" : "not inverting"}]]
}
puts [format "Scan chains: %d flops, %.0f um of wire between them" $count [expr {double($wire_length) / $dbu}]]
