foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# USED SPARES AND THEIR WIRES
# The spares that ECO 2 uses are highlighted, with the new nets in a second colour and the tapped nets in a third.
# The picture takes in every pin of those nets but the long reset and scan enable nets, with 3 um round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $env(PICTURE_CONNECTIONS)]
set lines [split [string trim [read $file]] \n]
close $file
set spares {}
set new_nets {}
set tapped {}
foreach line $lines {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] name pin net
    if {[string match spare_* $name]} {
        lappend spares $name
        if {![string match eco2_* $net]} {
            lappend tapped $net
        }
    }
    if {[string match eco2_* $net]} {
        lappend new_nets $net
    }
}
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
proc take {box} {
    set ::x_min [expr {min($::x_min, [$box xMin])}]
    set ::y_min [expr {min($::y_min, [$box yMin])}]
    set ::x_max [expr {max($::x_max, [$box xMax])}]
    set ::y_max [expr {max($::y_max, [$box yMax])}]
}
foreach name [lsort -unique $spares] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in $env(PICTURE_DEF)"
    }
    gui::highlight_inst $name 0
    take [$inst getBBox]
}
foreach name [lsort -unique $new_nets] {
    gui::highlight_net $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        take [[$iterm getInst] getBBox]
    }
}
foreach name [lsort -unique $tapped] {
    gui::highlight_net $name 2
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 8} continue
    foreach iterm [$net getITerms] {
        take [[$iterm getInst] getBBox]
    }
}
set area [lmap value [list [expr {$x_min - 3 * $dbu}] [expr {$y_min - 3 * $dbu}] [expr {$x_max + 3 * $dbu}] \
    [expr {$y_max + 3 * $dbu}]] {expr {double($value) / $dbu}}]
puts "Picture area: $area um"
save_image -area $area -resolution 0.03 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $env(PICTURE_PNG)
