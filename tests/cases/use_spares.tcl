if {$env(MUTATION) ni {used input_tied no_inverter}} {
    error "unknown mutation $env(MUTATION)"
}
read_db $env(MUTATE_IN)
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CLUSTER
# The first cluster in name order is used, with the functional scan flops nearest its centre.
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c00_} [plain_name $inst]]} {
        lappend members $inst
    }
}
if {![llength $members]} {
    error "no cluster c00 in $env(MUTATE_IN)"
}
set x 0.0
set y 0.0
foreach inst $members {
    lassign [centre [$inst getBBox]] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
}
set x [expr {$x / [llength $members]}]
set y [expr {$y / [llength $members]}]

set near {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name] || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} continue
    lassign [centre [$inst getBBox]] flop_x flop_y
    lappend near [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
}
set near [lmap entry [lsort -real -index 0 $near] {lindex $entry 1}]
if {[llength $near] < 3} {
    error "fewer than three scan flops in $env(MUTATE_IN)"
}
lassign $near follower first second

# CONNECTIONS
# The patch is a NAND of two existing nets, an inverter and an OAI21 with B left high, into a spare flop that
# joins the chain of the nearest flop with a spare inverter behind it. Spares are dont_touch, which the database
# enforces, so the flag is lifted for each change.
set table {}

# Existing nets are taken by their plain names, and any other name makes a new net.
set known [dict create]

proc net_of {name} {
    if {[dict exists $::known $name]} {
        return [dict get $::known $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::known $name $net
    return $net
}

proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $net setDoNotTouch $held
    if {[string match spare_* [plain_name $inst]]} {
        $inst setDoNotTouch 1
    }
}

# $listed puts the pin into the table, and $connected moves it in the layout.
proc use {inst pin net {listed 1} {connected 1}} {
    if {$connected} {
        move $inst $pin [net_of $net]
    }
    if {$listed} {
        lappend ::table [join [list [plain_name $inst] $pin $net] "\t"]
    }
}

proc spare {kind} {
    set inst [$::block findInst spare_c00_$kind]
    if {$inst eq "NULL"} {
        error "no spare spare_c00_$kind"
    }
    return $inst
}

foreach {variable inst pin} [list first_net $first D second_net $second D scan_net $follower SI \
    enable_net $follower SE] {
    set net [[$inst findITerm $pin] getNet]
    set $variable [plain_name $net]
    dict set known [plain_name $net] $net
}

use [spare nand2_0] A $first_net
use [spare nand2_0] B $second_net 1 [expr {$env(MUTATION) ne "input_tied"}]
use [spare nand2_0] Y selftest_nand
use [spare inv2_0] A selftest_nand
use [spare inv2_0] Y selftest_and
use [spare oai21_0] A1 selftest_and
use [spare oai21_0] A2 $first_net
use [spare oai21_0] Y selftest_next
use [spare sdfh_0] D selftest_next
use [spare sdfh_0] SE $enable_net
use [spare sdfh_0] SI $scan_net
use [spare sdfh_0] QN selftest_flop_n

# SCAN
# The spare flop drives only QN, so without the inverter the chain inverts end to end.
if {$env(MUTATION) eq "no_inverter"} {
    use $follower SI selftest_flop_n
} else {
    use [spare inv4_0] A selftest_flop_n
    use [spare inv4_0] Y selftest_scan
    use $follower SI selftest_scan
}

# OUTPUTS
write_db $env(MUTATE_OUT).odb
write_def $env(MUTATE_OUT).def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(MUTATE_OUT).v
set file [open $env(MUTATE_OUT).tsv w]
puts $file "# instance\tpin\tnet"
puts $file [join $table "\n"]
close $file
puts "used cluster c00 on $first_net and $second_net, spare flop before [plain_name $follower]"
