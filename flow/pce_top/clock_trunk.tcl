# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, more than any routing layer has. The trunk and the tree run on
# M4 and above, so they are sized with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# The flow sources this file inside a procedure, so the values that the procedures below share are global.
global spine_y site_width row_height trunk_master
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

# BANK INSERTION DELAY
# The bank's timing view gives the delay of its own tree from its clock pin to its registers as the clock tree
# path of pin clk, early and late, by the slew at the pin. The tree builder reads it from there and starts each
# bank that much ahead of the top's registers on the same tap. It is printed here for the record, at the
# sharpest slew.
proc clock_tree_path {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "no pin clk in $lib_file"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set delays {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\[,\"\]" $pin -> delay]} {
            error "no ${kind}_clock_tree_path on pin clk in $lib_file"
        }
        lappend delays $delay
    }
    return $delays
}

foreach corner {SLOW FAST} {
    foreach lib_file $::env(${corner}_LIB_FILES) {
        if {[string match *pce_bank* [file tail $lib_file]]} {
            lassign [clock_tree_path $lib_file] early late
            puts [format "Bank insertion delay, %s view: %.1f to %.1f ps" [string tolower $corner] $early $late]
        }
    }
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
# A buffer that would fall inside a station's fence stands just west of it, because the fence takes only the
# station's own cells.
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
proc trunk_buffer {name x input} {
    global spine_y site_width row_height trunk_master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [$trunk_master getWidth]
    set x [expr {max([$core xMin], [fence_free_x [expr {$x - $width / 2}] $width])}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($spine_y - [$core yMin]) / $row_height) * $row_height}]
    set inst [odb::dbInst_create $block $trunk_master ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# SINKS
# Every sink leaves the port's net first. The timestamp stations belong to the centre. Each bank and every other
# register go to the tap of their column, split halfway between neighbouring taps.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match {u_ts_station*} [$inst getName]]} {
        set group centre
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
    set net [trunk_buffer clk_trunk_$stage [expr {$pin_x + $stage * ($centre_x - $pin_x) / $stages}] $net]
}
set centre_net [trunk_buffer clk_centre $centre_x $net]

# H-TREE
# From the die centre a branch runs to the middle of each half, and from there to the two taps of that half, so
# every column tap is the same length of wire and the same number of buffers from the centre. The timestamp
# stations' tap stands at the centre behind two buffers as well.
set west_net [trunk_buffer clk_west [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] $centre_net]
set east_net [trunk_buffer clk_east [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}] $centre_net]
set middle_net [trunk_buffer clk_middle $centre_x $centre_net]
set tap_nets {}
foreach group {0 1 2 3 centre} branch [list $west_net $west_net $east_net $east_net $middle_net] \
    x [concat $tap_x [list $centre_x]] {
    set net [trunk_buffer clk_tap_$group $x $branch]
    set banks 0
    foreach iterm [dict get $sinks $group] {
        $iterm connect $net
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr banks
        }
    }
    puts [format "Clock tap %s at %.1f um: %d banks, %d registers" $group [um $x] $banks \
        [expr {[llength [dict get $sinks $group]] - $banks}]]
    lappend tap_nets [$net getName]
}

# TREE
# The tree builder starts from the tap nets, not from the clock's source, so that it keeps the trunk and the
# H-tree. Skew is bounded, because the port registers must stay within 30 ps of the mean arrival.
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -max_skew 20]
