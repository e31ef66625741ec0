# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, more than any routing layer has. The trunk and the tree run on
# M4 and above, so they are sized with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# The flow sources this file inside a procedure, so the values that the procedures below share are global.
global spine_y site_width row_height trunk_master sinks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAPS
# A tap stands on the spine's centre line in each bank column, beside the two bank clock pins of its column.
set taps {}
set pin_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_bank"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "cannot tell the bank number of [$inst getName]"
    }
    lassign [box_centre [[$inst findITerm clk] getBBox]] x y
    dict lappend taps [expr {$bank % 4}] $x
    lappend pin_rows $y
}
if {[dict size $taps] != 4 || [llength $pin_rows] != 8} {
    error "expected 8 banks in 4 columns, found [llength $pin_rows] in [dict size $taps]"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend tap_x [expr {[tcl::mathop::+ {*}[dict get $taps $column]] / 2}]
}
set centre_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]

# BUFFERS
# A buffer that would fall inside a station's fence on the spine stands just west of it, because the fence takes
# only the station's own cells.
proc fence_free_x {x width} {
    global spine_y site_width
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x + $width > [$box xMin] && $x < [$box xMax] && $spine_y > [$box yMin] \
                && $spine_y < [$box yMax]} {
                set x [expr {[$box xMin] - $width - 2 * $site_width}]
            }
        }
    }
    return $x
}

# A buffer and the net that it drives take different names, because a parasitics reader takes a node of a net
# for a pin of the instance of the same name.
proc trunk_buffer {name x y input} {
    global site_width row_height trunk_master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], $x - [$trunk_master getWidth] / 2)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set inst [odb::dbInst_create $block $trunk_master ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc spine_buffer {name x input} {
    global spine_y trunk_master
    set x [fence_free_x [expr {$x - [$trunk_master getWidth] / 2}] [$trunk_master getWidth]]
    return [trunk_buffer $name [expr {$x + [$trunk_master getWidth] / 2}] $spine_y $input]
}

# SINKS
# Every sink leaves the port's net first. Each timestamp station has a tap of its own. Each bank and every other
# register go to the tap of their column, split halfway between neighbouring taps.
set stations {1 south 2 centre 3 north}
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^u_ts_station(\d)} [$inst getName] -> station]} {
        set group [dict get $stations $station]
    } else {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_centre [$iterm getBBox]] x
        } else {
            lassign [box_centre [$inst getBBox]] x
        }
        set group 0
        for {set column 1} {$column < 4} {incr column} {
            if {$x > ([lindex $tap_x [expr {$column - 1}]] + [lindex $tap_x $column]) / 2} {
                set group $column
            }
        }
    }
    dict lappend sinks $group $iterm
    $iterm disconnect
}

# TRUNK
# The trunk runs from the clock pin along the spine's centre line to the die centre, with a buffer every
# 100 um at most.
set step [expr {100 * $dbu}]
set pin_x [lindex [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] 0]
set stages [expr {int(ceil(double($centre_x - $pin_x) / $step))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set net [spine_buffer clk_trunk_$stage [expr {$pin_x + $stage * ($centre_x - $pin_x) / $stages}] $net]
}
set centre_net [spine_buffer clk_centre $centre_x $net]

# H-TREE
# From the die centre a branch runs to the middle of each half, and from there to the two taps of that half, so
# every column tap is the same length of wire and the same number of buffers from the centre. Two more branches
# run down and up the central channels to the taps of stations 1 and 3, and a short one feeds station 2. Each long
# branch has a driver of its own at the centre, so that no buffer drives two long wires, whose delay the router's
# extraction and sign-off's then read up to 30 ps apart.
set west_net [spine_buffer clk_west [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
    [spine_buffer clk_west_arm $centre_x $centre_net]]
set east_net [spine_buffer clk_east [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}] \
    [spine_buffer clk_east_arm $centre_x $centre_net]]
set station_nets [dict create \
    south [spine_buffer clk_south_arm $centre_x $centre_net] \
    centre [spine_buffer clk_middle $centre_x $centre_net] \
    north [spine_buffer clk_north_arm $centre_x $centre_net]]

proc connect_sinks {group net} {
    global sinks
    set banks 0
    foreach iterm [dict get $sinks $group] {
        $iterm connect $net
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr banks
        }
    }
    puts [format "Clock tap %s: %d banks, %d registers" $group $banks \
        [expr {[llength [dict get $sinks $group]] - $banks}]]
    return [$net getName]
}

set tap_nets {}
foreach group {0 1 2 3} branch [list $west_net $west_net $east_net $east_net] x $tap_x {
    lappend tap_nets [connect_sinks $group [spine_buffer clk_tap_$group $x $branch]]
}

# Stations 1 and 3 stand about 150 um from the spine, at the ends of the central channels. Their taps stand in
# the middle of their fences, which the tap buffers join, so that a trunk buffer drives each long wire down the
# channel and the tree builder makes only the local tree of each station. Left to the tree builder, that wire
# hung on a small buffer and came out 20 ps later routed than estimated.
foreach {station group} $stations {
    set box [lindex [[$block findRegion ts_station$station] getBoundaries] 0]
    set net [trunk_buffer clk_tap_$group {*}[box_centre $box] [dict get $station_nets $group]]
    [$block findGroup ts_station$station] addInst [[$net getFirstOutput] getInst]
    lappend tap_nets [connect_sinks $group $net]
}

# WIDE WIRES
# The trunk and the H-tree run up to 150 um without a buffer. Sign-off's extraction takes such a wire as one
# lumped piece, which read the arm down the central channel 20 ps slower than the router's own extraction did, at
# both corners, so the taps of the timestamp stations came out late. Wires of five times the least width on M6
# and M7, and the next legal width on M4 and M5, cut the arms' resistance and that difference about fivefold.
create_ndr -name clock_trunk -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk_\d+|centre|west|east|middle|\w+_arm)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# TREE
# The tree builder starts from the tap nets, not from the clock's source, so that it keeps the trunk and the
# H-tree. Skew is bounded, because the port registers must stay within 30 ps of the mean arrival.
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -max_skew 20]
