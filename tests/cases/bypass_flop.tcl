foreach lef $env(MUTATE_LEFS) {
    read_lef $lef
}
read_def $env(MUTATE_IN)
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# The scan inputs and scan_out ports that a net reaches through buffers and inverters.
proc next_stages {net} {
    set found {}
    set nets [list $net]
    while {$nets ne ""} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# CHAIN
# The chain is followed from its scan input port up to its first stage that is not a flop.
set chain $env(BYPASS_CHAIN)
set net NULL
foreach bterm [$block getBTerms] {
    if {[plain_name $bterm] eq "scan_in\[$chain\]"} {
        set net [$bterm getNet]
    }
}
set flops {}
while {$net ne "NULL"} {
    set stages [next_stages $net]
    if {[llength $stages] != 1 || $stages eq "port"} break
    set flop [[lindex $stages 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
}
if {[llength $flops] < 2} {
    error "scan chain $chain has [llength $flops] flops"
}

# BYPASS
# The first flop in name order that another flop follows is taken off the chain. Its successor takes over the
# net of its scan input, and a new tie cell at its place holds its scan input low.
set named [lmap flop [lrange $flops 0 end-1] {list [plain_name $flop] $flop}]
set bypassed [lindex [lsort -index 0 $named] 0 1]
set successor [lindex $flops [expr {[lsearch -exact $flops $bypassed] + 1}]]

set scan_input [$bypassed findITerm SI]
set feed [$scan_input getNet]
$scan_input disconnect
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $feed

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bypass_tie]
$tie setLocation {*}[$bypassed getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_bypass_low]
[$tie findITerm L] connect $low
$scan_input connect $low

puts "bypassed [plain_name $bypassed] on scan chain $chain,\
    [plain_name $successor] now on net [plain_name $feed]"
write_def $env(MUTATE_OUT)
