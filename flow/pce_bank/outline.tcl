set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Flops are counted as their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFF([HL])QN(x\d)_} [$master getName] {SDF\1\2_} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core was sized from the first scan netlist so that the routed bank, macros included, fills 62% of it
# (runs R02 and R11), and it is frozen from there on. Sizing it again from each synthesis moved it by 0.1 um
# when the port constraints changed the netlist.
set core_width 138.294
set core_height 138.510

# The memory band needs six SRAMs and three pin channels of 12 um at least across the core.
set sram [[ord::get_db] findMaster fakeram_256x64]
set band [expr {6.0 * [$sram getWidth] / $dbu + 3 * 12.0}]
if {$core_width < $band} {
    error [format "the core's %.3f um do not hold the memory band's %.3f um" $core_width $band]
}

# The margin keeps the pins off the core's supply straps.
set margin 1.08
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (as scan flops), macros %.1f um2, %.1f%% of the core %.3f x %.3f um" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width \
    $core_height]
