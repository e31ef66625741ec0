# SCAN FLOPS
# Every flop but the reset synchronizer's is replaced by its scan twin, as release 1.0's swap
# (flow/pce_bank/scan_swap.tcl) does it. The synchronizer is not scanned, so that shift mode leaves it on rst_n.
# Its output flop has been a plain register since release 1.5, which release 1.0's swap would replace and the
# stitch would then put on a chain.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    if {![regsub {^DFF([HL])QN(x\d)_} [[$inst getMaster] getName] {SDF\1\2_} twin]} continue
    set name [$inst getName]
    if {[string match {u_reset_sync[./]*} [string map {\\ {}} $name]]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
if {$kept == 0} {
    error "no flop of the reset synchronizer found"
}
puts "Scan flops: $replaced, reset synchronizer flops kept: $kept"
