# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The rows are joined straight to the M7 straps. With a VDD and a VSS strap every 10.8 um, the drop along the M1
# and M2 rails stays near 1 mV. Over the banks the same M7 straps meet the banks' M6 straps. M8 and M9 carry the
# supply from the bumps.
set strap_pitch 10.8
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch \
    -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
    -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
    -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# The default cut arrays between M8 and M9 stand too close for the GDS rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks bring their supply on M6 straps that are symmetric about their centre line, so the same M7 straps
# serve both rows. The cuts between M6 and M7 are spread to 78 nm, because the default arrays break the via
# spacing rule.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells pce_bank -orient {R0 MX}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# BUMPS
# The supply comes from a bump array on M9. VDD and VSS columns alternate 27 um apart, so that each net has a bump
# every 54 um in both directions, and every bump stands on an M9 strap of its own net. Sign-off feeds each bump at
# three points along that strap, which are written out for its configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set first_vdd [expr {double([[$block getCoreArea] xMin]) / $dbu + 2.7}]
set bump_pitch [expr {5 * $strap_pitch}]
set pad 16.0

set column_x [expr {$first_vdd + ceil(($pad / 2 - $first_vdd) / $strap_pitch) * $strap_pitch}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set row_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources(VDD) {}
set sources(VSS) {}
for {set column 0} {$column_x + $column * $bump_pitch / 2 <= $die_width - $pad / 2} {incr column} {
    set x [expr {$column_x + $column * $bump_pitch / 2}]
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$row_y + $row * $bump_pitch}]
        foreach offset [list [expr {-$strap_pitch / 2}] 0 [expr {$strap_pitch / 2}]] {
            lappend sources($net) [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
}

set feed [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $feed "# Written by flow/pce_top/pdn.tcl: the bump array's feed points, for the \[power\] table of the top."
foreach net {VDD VSS} {
    puts $feed "sources.$net = \[[join $sources($net) {, }]\]"
}
close $feed
puts "Bumps: [expr {[llength $sources(VDD)] / 3}] VDD, [expr {[llength $sources(VSS)] / 3}] VSS, every\
    $bump_pitch um for each net"
