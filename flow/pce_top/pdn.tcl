# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# BUMP COLUMNS
# VDD and VSS bump columns alternate 27 um apart and are centred on the die, so that each net has a bump every
# 54 um in both directions.
set pad 16.0
set bump_pitch 54.0
set columns [expr {int(floor(($die_width - $pad) / ($bump_pitch / 2))) + 1}]
set column_x [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2}]

# TOP GRID
# The rows are joined straight to the M7 straps, a VDD and a VSS strap every 10.8 um. M8 and M9 carry only the
# supply, so their straps take the widest metal that the rules allow (2 um, with 1 um to the next strap), and
# every third M9 strap of a net lies under a bump column of that net.
set m7_pitch 10.8
set strap_width 2.0
set strap_pitch 6.0
set m9_offset [expr {$column_x - $core_x - floor(($column_x - $core_x) / $strap_pitch) * $strap_pitch}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $m9_offset

# CENTRAL CHANNEL
# The rows of the central channel, under the timestamp stations and their buffers, are 7.5 um long and met one
# M7 strap of each net near opposite ends, so each rail carried its current up to 7 um and read 12 mV of a
# 15.7 mV drop (run R19). Each net gets a strap of its own near the other end, clear of the regular straps.
set bank_columns [lsort -real -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "pce_bank" ? \
        double([[$inst getBBox] xMin]) / $dbu : [continue]}
}]]
if {[llength $bank_columns] != 4} {
    error "expected 4 bank columns, found [llength $bank_columns]"
}
set bank_width_um [expr {double([[[ord::get_db] findMaster pce_bank] getWidth]) / $dbu}]
set channel_west [expr {[lindex $bank_columns 1] + $bank_width_um}]
set channel_east [lindex $bank_columns 2]
set row_west $channel_east
set row_east $channel_west
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    if {$lx >= $channel_west && $ux <= $channel_east} {
        set row_west [expr {min($row_west, $lx)}]
        set row_east [expr {max($row_east, $ux)}]
    }
}
if {$row_east <= $row_west} {
    error "no rows found in the central channel between $channel_west and $channel_east um"
}

# The regular straps' centres, and a clear place for a strap of 0.544 um searched from one end of the rows.
set regular {}
for {set x [expr {$core_x + 2.7}]} {$x < $die_width} {set x [expr {$x + $m7_pitch / 2}]} {
    lappend regular $x
}
proc clear_strap {start step regular} {
    for {set x $start} {abs($x - $start) < 3.0} {set x [expr {$x + $step}]} {
        set clear 1
        foreach other $regular {
            if {abs($x - $other) < 0.544 + 0.2} {
                set clear 0
            }
        }
        if {$clear} {
            return $x
        }
    }
    error "no clear place for a strap within 3 um of $start um"
}
set vdd_x [clear_strap [expr {$row_east - 0.5}] -0.054 $regular]
set vss_x [clear_strap [expr {$row_west + 0.5}] 0.054 $regular]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$vdd_x - $core_x}] \
    -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$vss_x - $core_x}] \
    -number_of_straps 1 -nets VSS
puts [format "Central channel rows %.3f to %.3f um: extra M7 straps VDD at %.3f, VSS at %.3f um" $row_west \
    $row_east $vdd_x $vss_x]

add_pdn_connect -grid top -layers {M1 M2}
# The stacked arrays from the rails up to M7 take the same 78 nm cut pitch, because their V6 cuts broke the
# via spacing rule along the spine.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default cut arrays between M8 and M9 stand too close for the GDS rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks bring their supply on M6 straps that are symmetric about their centre line, so one set of M7 straps
# serves both rows. The drop analysis takes a bank's whole current at the middle of its M6 straps, so a VDD and a
# VSS strap stand as a close pair astride the centre line, and the others alternate every 5.4 um on either side.
# Without the pair the M6 straps carried each bank's current up to 6 um sideways and read 10 mV of drop.
# The cuts between M6 and M7 are spread to 78 nm, because the default arrays break the via spacing rule.
set bank [[ord::get_db] findMaster pce_bank]
set bank_middle [expr {double([$bank getWidth]) / $dbu / 2}]
set pair_gap 0.1
define_pdn_grid -name bank -voltage_domains CORE -macro -cells pce_bank -orient {R0 MX} -starts_with POWER
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing $pair_gap -pitch $m7_pitch \
    -offset [expr {$bank_middle - (0.544 + $pair_gap) / 2}] -number_of_straps 1
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
    -offset [expr {fmod($bank_middle - $m7_pitch / 4, $m7_pitch)}] -starts_with GROUND
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# BUMP PADS
# A bump lands on a 16 um pad above M9, which meets the three M9 straps of its own net beneath it. Sign-off
# feeds each pad at five points along each of those straps, which are written out for its configuration.
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set row_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources(VDD) {}
set sources(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$column_x + $column * $bump_pitch / 2}]
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$row_y + $row * $bump_pitch}]
        foreach dx [list -$strap_pitch 0 $strap_pitch] {
            foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
}

set feed [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $feed "# Written by flow/pce_top/pdn.tcl: the bump pads' feed points, for the \[power\] table of the top."
puts $feed "\[power\]"
foreach net {VDD VSS} {
    puts $feed "sources.$net = \[[join $sources($net) {, }]\]"
}
close $feed
puts "Bumps: [expr {[llength $sources(VDD)] / 15}] VDD, [expr {[llength $sources(VSS)] / 15}] VSS, every\
    $bump_pitch um for each net"
