# ROW INDEX
# OpenROAD's detailed placer, which the sign-off placement check runs, numbers its rows by their height above the
# lowest row, and it reads past the end of its list on a fence above a gap in the rows. The top has no rows beside
# the bank rows, so a row of one site under the westmost bank fills each gap. The bank covers these rows, so no
# cell, tap or filler can stand in them, and they are made after the power grid, so they get no rails.
set block [ord::get_db_block]
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set heights [lsort -integer [dict keys $rows]]
set lowest [dict get $rows [lindex $heights 0]]
set site [$lowest getSite]
set row_height [$site getHeight]
set flipped [dict create R0 MX MX R0]
set dbu [$block getDbUnitsPerMicron]
set site_width [$site getWidth]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pce_bank"} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
set banks [lsort -integer -index 0 $banks]

set added 0
for {set y [lindex $heights 0]} {$y < [lindex $heights end]} {incr y $row_height} {
    set orient [$lowest getOrient]
    if {(($y - [lindex $heights 0]) / $row_height) % 2} {
        set orient [dict get $flipped $orient]
    }
    if {[dict exists $rows $y]} {
        if {[[dict get $rows $y] getOrient] ne $orient} {
            error "row at [expr {double($y) / $dbu}] um is [[dict get $rows $y] getOrient], not $orient"
        }
        continue
    }
    set cover ""
    foreach bank $banks {
        set box [[lindex $bank 1] getBBox]
        if {$y >= [$box yMin] && $y + $row_height <= [$box yMax]} {
            set cover $box
            break
        }
    }
    if {$cover eq ""} {
        error "no bank covers the gap in the rows at [expr {double($y) / $dbu}] um"
    }
    set core_x [[$block getCoreArea] xMin]
    set x [expr {$core_x + (([$cover xMin] - $core_x + $site_width - 1) / $site_width) * $site_width}]
    odb::dbRow_create $block row_index_$added $site $x $y $orient HORIZONTAL 1 $site_width
    incr added
}
puts "Row index: $added rows of one site under the banks"
