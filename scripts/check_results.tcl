# RESULTS
# The result lines of the project's layout checks, which each check sources first.
set passed 0
set failed 0

proc result {name ok value limit} {
    if {$ok} {
        puts "PASS $name $value $limit"
        incr ::passed
    } else {
        puts "FAIL $name $value $limit"
        incr ::failed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# An item that raises an error fails with the message as its value, because a check that can't run must not pass.
proc item {name body} {
    if {[catch {uplevel #0 $body} message] == 1} {
        result $name 0 error [join [split $message] _]
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}
