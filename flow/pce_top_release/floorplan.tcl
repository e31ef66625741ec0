# FLOORPLAN OF THE RELEASE'S TOP
# Release 1.0's floorplan, with every signal pin where the top after ECO 2 has it, so that release 1.5 takes
# release 1.3's place on the logic die. Release 1.0's pin placer orders the frame, estimate and scan pins by the
# netlist, which here is the release's own; for the span of release 1.0's script it is replaced by the pin table
# (pins.txt), so that what the script derives from the pins, the reset synchronizer's fence, follows the copied
# rst_n pin.
proc pins_from_table {args} {
    set placed 0
    set handle [open $::env(RELEASE_PIN_TABLE)]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 6} {
            close $handle
            error "pin table: unread line: $line"
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $handle
    set signals 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "pin table: $placed pins placed, the top has $signals signal pins"
    }
    puts "Pins: $placed signal pins placed from the table"
}

rename place_pins pin_placer
rename pins_from_table place_pins
try {
    source $::env(RELEASE_FLOORPLAN)
} finally {
    rename place_pins ""
    rename pin_placer place_pins
}
