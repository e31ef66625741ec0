source [file join [file dirname [info script]] check_results.tcl]

# INPUTS
foreach variable {RESET_NETLIST RESET_TOP RESET_LIBS RESET_SYNC} {
    if {![info exists env($variable)] || [string trim $env($variable)] eq ""} {
        result input_$variable 0 missing set
        finish
    }
}
foreach file [concat $env(RESET_NETLIST) $env(RESET_LIBS)] {
    if {![file readable $file]} {
        result input_file 0 missing $file
        finish
    }
}
set sync $env(RESET_SYNC)

foreach library $env(RESET_LIBS) {
    read_liberty $library
}
read_verilog $env(RESET_NETLIST)
link_design $env(RESET_TOP)

proc plain {name} {
    return [string map {\\ {} / .} $name]
}

proc in_sync {pin} {
    return [string match "$::sync.*" [plain [get_full_name [$pin instance]]]]
}

# ASYNCHRONOUS FLOPS
# A flop with a clear or preset pin changes between clock edges when rst_n falls. Only the synchronizer may hold
# such flops, and their outputs may reach nothing but the synchronizer's own data pins.
set asynchronous {}
foreach instance [get_cells -hierarchical *] {
    set cell [get_lib_cell -of_objects $instance]
    if {$cell eq ""} {
        continue
    }
    foreach port {RESETN SETN} {
        if {[get_lib_pins -quiet [get_full_name $cell]/$port] ne ""} {
            lappend asynchronous $instance
            break
        }
    }
}

item async_flops {
    set outside {}
    foreach instance $asynchronous {
        if {![string match "$::sync.*" [plain [get_full_name $instance]]]} {
            lappend outside [plain [get_full_name $instance]]
        }
    }
    result async_flops [expr {[llength $asynchronous] > 0 && [llength $outside] == 0}] \
        [llength $asynchronous]/[llength $outside] in_$::sync/outside
}

item async_fanout {
    set reached 0
    set faults {}
    foreach instance $asynchronous {
        foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            foreach endpoint [get_fanout -from $pin -flat -endpoints_only] {
                incr reached
                if {![in_sync $endpoint] || [get_name $endpoint] ne "D"} {
                    lappend faults [plain [get_full_name $endpoint]]
                }
            }
        }
    }
    set value $reached/[llength $faults]
    if {[llength $faults]} {
        set value [lindex $faults 0],$value
    }
    result async_fanout [expr {$reached > 0 && [llength $faults] == 0}] $value endpoints/outside_$::sync
}

# RESET PIN
# rst_n itself may reach only the clear and preset pins of the synchronizer.
item rst_n_fanout {
    set reached 0
    set faults {}
    foreach endpoint [get_fanout -from [get_ports rst_n] -flat -endpoints_only] {
        incr reached
        if {![in_sync $endpoint] || [get_name $endpoint] ni {RESETN SETN}} {
            lappend faults [plain [get_full_name $endpoint]]
        }
    }
    set value $reached/[llength $faults]
    if {[llength $faults]} {
        set value [lindex $faults 0],$value
    }
    result rst_n_fanout [expr {$reached > 0 && [llength $faults] == 0}] $value endpoints/not_clear_pins
}

finish
