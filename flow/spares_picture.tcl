foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# SPARES
# The spare cells are highlighted over the whole level, without wires, which hide them at this scale.
set block [ord::get_db_block]
set file [open $env(PICTURE_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        error "$name is not in $env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution $env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $env(PICTURE_PNG)
