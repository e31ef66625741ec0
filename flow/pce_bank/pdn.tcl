# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the bank's supply pins, and the top joins them from
# M7 in either orientation of the bank.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# VDD and VSS straps on M6 alternate at half the pitch, and the pattern is placed so that mirroring the bank about
# its horizontal centre line maps every VDD strap onto a VDD strap and every VSS strap onto a VSS strap. The
# offset places the centre line of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set pitch 5.4
set width 0.288
set periods [expr {int(floor(($core_height - $width) / $pitch))}]
set offset [expr {round(($core_height - $periods * $pitch) / 2 * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, met by the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
