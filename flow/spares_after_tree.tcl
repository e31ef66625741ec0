# SPARES AFTER THE CLOCK TREE
# With the tree built, the spare cells and their tie nets are kept from every later repair, and the level's own
# hook, which repairs timing, follows.
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_cells
    }
}
set spare_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_net [$net getName]]} {
        $net setDoNotTouch 1
        incr spare_nets
    }
}
if {!$spare_cells || !$spare_nets} {
    error "no spare cells or tie nets to keep from repair"
}
puts "Spares kept from repair: $spare_cells cells, $spare_nets tie nets"
source $::env(GRADE_POST_CTS_TCL)
