proc snap_up {value grid} {
    return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc snap_down {value grid} {
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A flat netlist keeps the RTL hierarchy in its instance names, with the brackets escaped.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc instances_of {module_instance} {
    set found {}
    set length [string length $module_instance]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {[string equal -length $length $name $module_instance] && [string index $name $length] in {. /}} {
            lappend found $inst
        }
    }
    return $found
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# BANKS AND GRIDS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pce_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "expected 8 instances of pce_bank, found [llength $banks]"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Banks start on a common multiple of the site width and the M5 pitch, so that their M5 pins fall on the top's
# tracks.
set m5_pitch [[$tech findLayer M5] getPitch]
set divisor $site_width
set remainder $m5_pitch
while {$remainder != 0} {
    lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set column_grid [expr {$site_width * $m5_pitch / $divisor}]

# EAST-WEST TRACKS
# Over a bank the top routes on M7 alone, so every east-west wire runs in the spine or in an edge band. M2 lends a
# quarter of its tracks, since the cells' pins and rails take the rest, and M4 and M6 half of theirs, after the
# router's reserve, the supply via stacks and the turns into the bank pins.
set tracks_per_um 0.0
foreach {layer share} {M2 0.25 M4 0.5 M6 0.5} {
    set pitch [um [[$tech findLayer $layer] getPitch]]
    set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
}

# SPINE
# The wires that cross one column boundary set the spine's height: the estimate chain (171), the segment pixels
# and coverage (128), the read command and flags (18), cap and threshold (25), reset (1) and the top's scan (8).
# They may fill half of the tracks, so that the local nets of the top logic keep the other half.
set spine_wires 351
set spine_height [snap_up [expr {$spine_wires / (0.5 * $tracks_per_um) * $dbu}] $row_height]

# EDGE BANDS
# South and north of the bank rows a band carries the timestamp bus between its pins and the central channel,
# half of its 256 bits on each side, under the same rule. The band is kept on the west and east as well.
set band_wires 128
set edge_band [snap_up [expr {$band_wires / (0.5 * $tracks_per_um) * $dbu}] $row_height]

# OUTLINE
set max_channel [expr {12 * $dbu}]
set column_pitch [snap_down [expr {$bank_width + $max_channel}] $column_grid]
set channel [expr {$column_pitch - $bank_width}]
set west_x [snap_up $edge_band $column_grid]
set die_width [expr {2 * $west_x + 3 * $column_pitch + $bank_width}]

set south_y $edge_band
set spine_y [expr {$south_y + $bank_height}]
set north_y [snap_up [expr {$spine_y + $spine_height}] $row_height]
set spine_top $north_y
set die_height [expr {$north_y + $bank_height + $edge_band}]

# The flow sources this file before it makes the outline as well. That first pass only sets the die and the core.
if {[[$block getDieArea] dx] == 0} {
    set core_margin [expr {2 * $row_height}]
    set ::env(DIE_AREA) [list 0 0 [um $die_width] [um $die_height]]
    set ::env(CORE_AREA) [list [um $core_margin] [um $core_margin] \
        [um [expr {$die_width - $core_margin}]] [um [expr {$die_height - $core_margin}]]]
    puts [format "Outline %.3f x %.3f um: spine %.3f um, edge bands %.3f um, channels %.3f um" \
        [um $die_width] [um $die_height] [um [expr {$spine_top - $spine_y}]] [um $edge_band] [um $channel]]
    return
}

# SCAN FLOPS
# Every flop takes its scan twin before the station fences are made, because the swap rebuilds each flop and a
# rebuilt flop leaves its group. The reset synchronizer's flops have an asynchronous reset and no twin, so the
# swap passes them by.
source $::env(SCAN_SWAP_TCL)

# BANK PLACEMENT
# Bank b sits in column b mod 4. The north row is mirrored about the x axis, so both rows face the spine.
foreach inst $banks {
    regexp {g_bank\[(\d+)\]} [plain_name $inst] -> bank
    set x [um [expr {$west_x + ($bank % 4) * $column_pitch}]]
    if {$bank < 4} {
        place_macro -macro_name [$inst getName] -location [list $x [um $south_y]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [um $north_y]] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# ROWS
# Top cells stay out of the channels and out of the edge bands beside the bank rows. The rows there are removed
# rather than covered by blockages, so that no tap lands in them either. The middle 200 um of the south and north
# bands keep their rows for the timestamp stations and the buffers at the timestamp pins.
proc remove_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, $x1 - [$box xMin]) / $site_width}]
        set east_x [expr {[$box xMin] + [snap_up [expr {$x2 - [$box xMin]}] $site_width]}]
        set east_sites [expr {max(0, [$box xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites \
                $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
        }
    }
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

set core [$block getCoreArea]
set centre_x [expr {$die_width / 2}]
set pin_reach [expr {100 * $dbu}]
set north_top [expr {$north_y + $bank_height}]
set east_x [expr {$west_x + 3 * $column_pitch + $bank_width}]

remove_rows [$core xMin] [$core yMin] [expr {$centre_x - $pin_reach}] $south_y
remove_rows [expr {$centre_x + $pin_reach}] [$core yMin] [$core xMax] $south_y
remove_rows [$core xMin] $north_top [expr {$centre_x - $pin_reach}] [$core yMax]
remove_rows [expr {$centre_x + $pin_reach}] $north_top [$core xMax] [$core yMax]

remove_rows [$core xMin] $south_y $west_x $spine_y
remove_rows [$core xMin] $north_y $west_x $north_top
remove_rows $east_x $south_y [$core xMax] $spine_y
remove_rows $east_x $north_y [$core xMax] $north_top

# The timestamp stations at the ends of the central channels are sized for their cells at a quarter density.
set station_length [snap_up [expr {4 * [cell_area [instances_of u_ts_station1]] / $channel}] $row_height]
for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {$west_x + $column * $column_pitch + $bank_width}]
    set x2 [expr {$x1 + $channel}]
    if {$column == 1} {
        remove_rows $x1 [expr {[$core yMin] + $station_length}] $x2 $spine_y
        remove_rows $x1 $north_y $x2 [expr {[$core yMax] - $station_length}]
    } else {
        remove_rows $x1 $south_y $x2 $spine_y
        remove_rows $x1 $north_y $x2 $north_top
    }
}

# STATION FENCES
# Each station has a fence of its own, which other cells stay out of. The timestamp stations take the south end
# of the central channel, the spine at the die centre and the north end of the channel. Each column station
# stands across the spine at the middle of its column, at half density, so that the rest of the top logic keeps
# the spine on both sides of it.
proc fence {name insts boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "Fence %s: %d cells in %s" $name [llength $insts] \
        [join [lmap box $boxes {format "%.3f %.3f %.3f %.3f" {*}[lmap value $box {um $value}]}] ", "]]
}

# The hold buffers of the timestamp bits join the fence of their station, and at the fast corner the ts_south
# inputs need about six LVT buffers a bit, which filled station 1's part of the channel to 80%. So stations 1 and
# 3 also take the edge band beside the end of the channel, one channel width on either side.
set channel_x [expr {$west_x + $column_pitch + $bank_width}]
set south_boxes [list [list $channel_x [$core yMin] [expr {$channel_x + $channel}] \
    [expr {[$core yMin] + $station_length}]]]
set north_boxes [list [list $channel_x [expr {[$core yMax] - $station_length}] [expr {$channel_x + $channel}] \
    [$core yMax]]]
foreach x [list [expr {$channel_x - $channel}] [expr {$channel_x + $channel}]] {
    lappend south_boxes [list $x [$core yMin] [expr {$x + $channel}] $south_y]
    lappend north_boxes [list $x $north_top [expr {$x + $channel}] [$core yMax]]
}
fence ts_station1 [instances_of u_ts_station1] $south_boxes
fence ts_station2 [instances_of u_ts_station2] [list [list $channel_x $spine_y [expr {$channel_x + $channel}] \
    $spine_top]]
fence ts_station3 [instances_of u_ts_station3] $north_boxes

for {set column 0} {$column < 4} {incr column} {
    set station [instances_of "g_station\[$column\].u_station"]
    set width [snap_up [expr {2 * [cell_area $station] / ($spine_top - $spine_y)}] $site_width]
    set x [snap_down [expr {$west_x + $column * $column_pitch + ($bank_width - $width) / 2}] $site_width]
    fence column_station$column $station [list [list $x $spine_y [expr {$x + $width}] $spine_top]]
}

# PINS
# The timestamp bus is spread evenly over the middle 200 um of the south and north edges, each ts_north bit
# straight above its ts_south bit. The frame input and the scan inputs enter on the west edge, and the estimates
# and scan outputs leave on the east edge, both within the spine. The clock pin sits on the spine's centre line,
# where the trunk to the die centre starts.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set timestamp_bits [llength [get_ports ts_south*]]
set timestamp_pitch [expr {2.0 * $pin_reach / $timestamp_bits}]
for {set bit 0} {$bit < $timestamp_bits} {incr bit} {
    set x [um [expr {$centre_x - $pin_reach + ($bit + 0.5) * $timestamp_pitch}]]
    place_pin -pin_name "ts_south\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "ts_north\[$bit\]" -layer M5 -location [list $x [um $die_height]] -force_to_die_boundary
}

place_pin -pin_name clk -layer M4 -location [list 0 [um [expr {($spine_y + $spine_top) / 2}]]] \
    -force_to_die_boundary

set spine_low [um [expr {$spine_y + $row_height}]]
set spine_high [um [expr {$spine_top - $row_height}]]
set_io_pin_constraint -pin_names [port_names {in_* rst_n scan_en scan_in*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names {est_* scan_out*}] -region right:$spine_low-$spine_high
place_pins -hor_layers {M4 M6} -ver_layers M5

# RESET SYNCHRONIZER
# The synchronizer has a fence of two rows at the west end of the spine, beside the rst_n pin. Left free, the
# placer drew it toward the output stage at the east end, which its output also resets, and the path from rst_n,
# which has one period from the mean clock arrival, spent 300 ps of buffers on the way there.
set reset_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set reset_y [expr {([[$reset_pin getBBox] yMin] + [[$reset_pin getBBox] yMax]) / 2}]
set synchronizer [instances_of u_reset_sync]
set width [snap_up [expr {4 * [cell_area $synchronizer] / (2 * $row_height)}] $site_width]
set y [snap_down [expr {$reset_y - $row_height}] $row_height]
set y [expr {min(max($y, $spine_y), $spine_top - 2 * $row_height)}]
fence reset_sync $synchronizer \
    [list [list [$core xMin] $y [expr {[$core xMin] + $width}] [expr {$y + 2 * $row_height}]]]
