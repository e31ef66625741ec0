foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# ECO CELLS
# The cells that the ECO added are highlighted, and the picture takes in all of them with 10 um round them. The
# wires are left out, since they hide the cells at this scale.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $env(PICTURE_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set x_min {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in $env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set area [lmap value [list [expr {$x_min - 10 * $dbu}] [expr {$y_min - 10 * $dbu}] [expr {$x_max + 10 * $dbu}] \
    [expr {$y_max + 10 * $dbu}]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $env(PICTURE_PNG)
