# SCAN POLARITY
# Release 1.0's stitch gives each chain an even share of the top's flops, so that every chain ends uninverted.
# The release's synthesis can have an odd number of top flops, since ECO 1's and ECO 2's registers are in it from
# the start, so one chain then takes an odd share and inverts. That chain's port buffer becomes an inverter of the
# same drive and place.
source $::env(RELEASE_POST_GLOBAL_PLACE_TCL)
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set odd 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[lindex $chain_lengths $chain] % 2 == 0} continue
    set inst [$block findInst "scan_out_buffer_$chain"]
    if {$inst eq "NULL" || ![$inst swapMaster $inverter]} {
        error "the port buffer of scan chain $chain did not take an inverter"
    }
    incr odd
    puts "Scan chain $chain: [lindex $chain_lengths $chain] top flops, port buffer made an inverter"
}
puts "Scan polarity: $odd chains with an odd share of top flops"
