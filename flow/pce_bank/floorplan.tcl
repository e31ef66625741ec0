set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# SRAMS
# SRAM m of triple s sits in memory column m. A column is two rows of a back-to-back pair, the left SRAM mirrored
# so that both pin edges face the channel between them. Triples 0 and 1 take the lower row, 2 and 3 the upper.
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel [expr {($core_ux - $core_lx - 6 * $sram_width) / 3}]

# The rows of SRAMs stand one cell row apart. The lowest pin of the SRAM (rd_out[0]) lies 0.048 um above its
# edge, and M4 must keep 0.072 um from the obstruction of the SRAM below.
set row_gap 0.27

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    set indexes [regexp -all -inline {\d+(?=\])} [string map {\\ ""} [$inst getName]]]
    if {[llength $indexes] != 2} {
        error "cannot tell triple and column of SRAM [$inst getName]"
    }
    lassign $indexes triple column
    set x [expr {$core_lx + $column * (2 * $sram_width + $channel)}]
    set y [expr {$core_ly + ($triple / 2) * ($sram_height + $row_gap)}]
    if {$triple % 2 == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $sram_width + $channel}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed "$triple/$column"
}
if {[llength [lsort -unique $placed]] != 12} {
    error "expected 12 SRAMs, one for each triple and column, found: $placed"
}
puts [format "SRAM pin channels: %.3f um" $channel]

# PINS
# All signal pins are on the north edge, on M5, in lane order from west to east: each lane's pixel, coverage and
# estimate bits, with the shared control, configuration, scan and clock pins between lanes 3 and 4.
proc lane_pins {lane} {
    set pins [list "seg_pix\[$lane\]" "seg_cov\[$lane\]"]
    for {set bit [expr {21 * $lane}]} {$bit < 21 * $lane + 21} {incr bit} {
        lappend pins "est_data\[$bit\]"
    }
    return $pins
}
proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}
set order {}
foreach lane {0 1 2 3} {
    lappend order {*}[lane_pins $lane]
}
lappend order {*}[bus seg_rd_row 8] {*}[bus seg_rd_seg 2] seg_rd seg_valid seg_row_valid seg_sof seg_blk_end \
    seg_report rst_n {*}[bus scan_in 4] scan_en clk {*}[bus scan_out 4] est_valid {*}[bus cfg_cap 9] \
    {*}[bus cfg_threshold 16]
foreach lane {4 5 6 7} {
    lappend order {*}[lane_pins $lane]
}
if {[llength $order] != [llength [$block getBTerms]]} {
    error "pin order lists [llength $order] pins, the bank has [llength [$block getBTerms]]"
}

set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set first [expr {$core_lx + 2.0}]
set step [expr {($core_ux - $core_lx - 4.0) / ([llength $order] - 1)}]
set x $first
foreach pin $order {
    place_pin -pin_name $pin -layer M5 -location [list $x $top] -force_to_die_boundary
    set x [expr {$x + $step}]
}
