# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARES_START)
source $::env(PLATFORM_DIR)/setRC.tcl

remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] spares_clusters.tcl]

# Spares stay out of every later repair.
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ROUTING
# Only the tie nets and the clock nets that gained a spare flop have new pins, and only they lose their wires.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set rerouted [lsort $rerouted]
if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -end_incremental

# HELD CLOCK WIRES
# The router moves clock wires beside new pins, even with dont_touch or fixed wires. Every clock net without new
# pins is made special for the detailed route, with its shapes as special wires and its own wire set aside, and
# takes that wire back afterwards.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact -sorted $rerouted [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set rect [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
puts "Clock nets held: [llength $held]"

proc release_held {} {
    foreach item $::held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# The router can stop on a net that was not touched, at a pin that it finds no access to. Those nets lose their
# wires too, and the route is run again.
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1
}
if {[catch route message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach {-> name} [regexp -all -inline {net (\S+)} $message] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked $name
        }
    }
    if {![llength $blocked]} {
        error $message
    }
    puts "Routed again after DRT-1231: [lsort -unique $blocked]"
    lappend rerouted {*}$blocked
    route
}
release_held
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
set added {}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {![is_fill [$inst getMaster]] && ![dict exists $start_status [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set removed {}
set resized {}
set moved {}
foreach name [lsort [dict keys $start_master]] {
    set master [dict get $start_master $name]
    if {[is_fill $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    if {[$inst getMaster] ne $master} {
        lappend resized $name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
        lappend moved $name
    }
}
puts "Spares: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, [llength $rerouted] nets routed again"
puts "Nets routed again: $rerouted"
if {[llength $removed] || [llength $resized] || [llength $moved]} {
    error "start cells changed: removed $removed, resized $resized, moved $moved"
}

# OUTPUTS
set results $::env(SPARES_RESULTS)
file mkdir $results
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

set file [open $results/spares_cells.txt w]
puts $file [join [lsort $added] \n]
close $file
set file [open $results/spares_leaves.txt w]
dict for {leaf flops} $leaves {
    puts $file [list $leaf {*}[lsort $flops]]
}
close $file
set file [open $results/spares_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
