# LONG NETS
# The global routes read some long nets far faster than their routed wires. In release 1.5's first build a BUFx2
# that the timing repair placed after timestamp station 2 drove 164 um towards the north edge, read 164 ps of slew
# on global routes and 361 ps once routed, against 320 ps, and the fastest flavour after routing still left it at
# 328 ps. After the repairs on global routes, each buffer or inverter of less than four times drive that drives a
# net whose pins span more than 130 um therefore takes the four-times cell of its flavour, which read 286 ps there
# in RVT. The ts_south chains from the pins to station 1 span less, and keep the cells that their hold repair chose.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resized 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)x(1|2|3)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size flavour]} {
        continue
    }

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 130.0} continue

    set stronger [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$flavour]
    if {$stronger eq "NULL"} {
        error "no ${kind}x4 cell in flavour $flavour for [$inst getName]"
    }
    $inst swapMaster $stronger
    incr resized
}
puts "Long nets: $resized drivers take the four-times cell"

if {$resized > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide
}
