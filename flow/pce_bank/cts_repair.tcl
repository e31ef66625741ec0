# SRAM CLOCK
# The SRAM clocks are brought ahead of the registers, because the SRAM holds its write data for 50 ps, more than
# a register's clock-to-output, and with balanced clocks nearly every write-data bit needed hold buffers. The
# SRAM clock gates are taken off the tree and driven by a buffer of their own from the clock pin's net, beside
# the root buffer, and each gate drives the buffer at each of its SRAMs directly. Hung on the clock pin's net
# without a buffer, the gates' long wires slowed the root buffer's input and delayed every register by 25 ps.
# Each gate is sized up and kept from repair, which would shrink it. The read paths gain the same time, and the
# address and enable paths give it up.
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Removes the buffers that drive nothing, and then those above them that are left so.
proc remove_unloaded {buffers} {
    set removed 0
    while {[llength $buffers]} {
        set upper {}
        foreach buffer [lsort -unique $buffers] {
            set output [[$buffer findITerm Y] getNet]
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend upper [$iterm getInst]
                }
            }
        }
        set buffers $upper
    }
    return $removed
}

set sram_leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set leaf [net_driver [[$inst findITerm clk] getNet]]
    if {![is_buffer $leaf]} {
        error "SRAM [$inst getName] has no tree buffer of its own"
    }
    set gate [net_driver [[$leaf findITerm A] getNet]]
    while {[is_buffer $gate]} {
        set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is clocked by [$gate getName] ([[$gate getMaster] getName]), not a clock gate"
    }
    dict lappend sram_leaves $gate $leaf
}
if {[dict size $sram_leaves] != 4} {
    error "expected one clock gate for each of 4 triples, found [dict size $sram_leaves]"
}

set clock_net [[$block findBTerm clk] getNet]
set root [[lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] sram_clock_buffer]
$sram_buffer setLocation {*}[$root getLocation]
$sram_buffer setPlacementStatus PLACED
[$sram_buffer findITerm A] connect $clock_net
[$sram_buffer findITerm Y] connect $sram_clock
puts "SRAM clock buffer beside root buffer [$root getName]"

dict for {gate leaves} $sram_leaves {
    set clock_pin [$gate findITerm CLK]
    set tap [net_driver [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $sram_clock

    set gated [[$gate findITerm GCLK] getNet]
    set between [list $tap]
    foreach leaf [lsort -unique $leaves] {
        set input [$leaf findITerm A]
        set driver [net_driver [$input getNet]]
        if {$driver eq $gate} continue
        lappend between $driver
        $input disconnect
        $input connect $gated
    }
    set removed [remove_unloaded $between]

    set flavour [lindex [split [[$gate getMaster] getName] _] end]
    set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$flavour]
    if {$strong eq "NULL"} {
        error "no ICGx8DC cell of flavour $flavour"
    }
    $gate swapMaster $strong
    $gate setDoNotTouch 1
    puts "SRAM clock gate [$gate getName]: on sram_clock, drives [llength $leaves] SRAM buffers,\
        $removed buffers removed"
}

# CONSTRAINTS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built,
# so the constraints are read again here.
set ::clock_tree_built 1
source $::env(BANK_CONSTRAINTS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup and hold at both corners, against the tree as built.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
