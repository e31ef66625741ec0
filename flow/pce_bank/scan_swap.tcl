# SCAN FLOPS
# Every flop is replaced by its scan twin (same size, flavour and output polarity) under the same name, with its
# scan enable on scan_en. The twin has more pins, so the flop is rebuilt rather than swapped. The scan inputs are
# stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    if {![regsub {^DFF([HL])QN(x\d)_} [[$inst getMaster] getName] {SDF\1\2_} twin]} continue
    set name [$inst getName]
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
puts "Scan flops: $replaced"
