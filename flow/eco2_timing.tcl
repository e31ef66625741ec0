# LOAD
# One corner a session, on the layout's extracted wires.
foreach lib $::env(ECO2_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO2_TIMING_DB)
read_spef $::env(ECO2_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO2_TIMING_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TAPPED NETS AND NEW ENDPOINTS
# Every existing net that the connection table taps, and the D pins that ECO 2 drives.
set tapped {}
set endpoints {}
set file [open $::env(ECO2_CONNECTIONS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name pin net
    if {[string match spare_* $name] && ![string match eco2_* $net]} {
        lappend tapped $net
    }
    if {$pin eq "D"} {
        lappend endpoints "$name/$pin"
    }
}
close $file

# SLACK
# For each tapped net, every endpoint of a path through it, with the worst such path's slack and the endpoint's
# own worst slack. The new endpoints are listed on their own.
set out [open $::env(ECO2_TIMING_REPORT) w]
puts $out "kind source endpoint setup_ps hold_ps endpoint_setup_ps endpoint_hold_ps"

proc slack_ps {path} {
    return [format %.1f [expr {[get_property $path slack] * 1.0}]]
}

proc endpoint_slack {pin delay} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    return [expr {$path eq "" ? "-" : [slack_ps $path]}]
}

proc through {net delay} {
    set found [dict create]
    foreach path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 10000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set found [get_full_name [get_property $path endpoint]] [slack_ps $path]
    }
    return $found
}

foreach net [lsort -unique $tapped] {
    if {[$block findNet $net] eq "NULL"} {
        error "tapped net $net is not in the layout"
    }
    set setup [through $net max]
    set hold [through $net min]
    foreach endpoint [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
        set s [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : "-"}]
        set h [expr {[dict exists $hold $endpoint] ? [dict get $hold $endpoint] : "-"}]
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            set pin [get_ports $endpoint]
        }
        puts $out "tapped $net $endpoint $s $h [endpoint_slack $pin max] [endpoint_slack $pin min]"
    }
}

foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        error "endpoint $endpoint is not in the layout"
    }
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set net [get_full_name [get_nets -of_objects $pin]]
    set s [expr {$setup eq "" ? "-" : [slack_ps $setup]}]
    set h [expr {$hold eq "" ? "-" : [slack_ps $hold]}]
    puts $out "new $net $endpoint $s $h $s $h"
}
close $out
puts "Timing of ECO 2's nets written to $::env(ECO2_TIMING_REPORT)"
