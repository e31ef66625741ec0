# SPARES BEFORE THE CLOCK TREE
# The level's spare clusters go in on the placed layout, as the spares stage of release 1.2 plans them on a routed
# one, and each spare flop joins the clock net of its nearest flop. The cluster script shares its procedures and
# variables at global scope, and the flow sources this hook inside a procedure. The level's own hook follows.
uplevel #0 [list source [file join [file dirname [info script]] spares_clusters.tcl]]

# The tree builder splits a tie that holds many pins, and stops on a dont_touch sink. Every spare but the flops,
# and every tie net, is kept from it; the flops follow once the tree is built.
set kept 0
foreach inst $::spares {
    if {[lsearch -exact $::spare_flops $inst] < 0} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net $::tie_nets {
    $net setDoNotTouch 1
}
puts "Spares before the clock tree: [llength $::spares] cells, [llength $::spare_flops] flops,\
    $kept cells and [llength $::tie_nets] tie nets kept from the tree builder"
source $::env(RELEASE_PRE_CTS_TCL)
