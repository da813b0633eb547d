# Data arrival of every Gray pointer bit at its first synchronizer stage, functional mode, one corner
# MODE=func CORNER=slow DB=... [SPEF=...] RESULTS=... openroad -exit -no_init -threads 2 scripts/gray_spread.tcl

source scripts/timing_session.tcl

# First stages, with the patterns and the count of the constraints' own Gray pointer bound
set first_stages [get_pins {u_*_write_stage*_sync*meta*/D u_*_read_stage*_sync*meta*/D}]
if {[llength $first_stages] != 80} {
    error "Gray spread: [llength $first_stages] first-stage pins found, 80 expected"
}

# The register that launches a bit, through any repair buffers on the way
proc launching_register {pin} {
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "Gray spread: [get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
            set pin [get_pins -of_objects $cell -filter "name == A"]
        } elseif {[regexp {__s?df} $master]} {
            return $cell
        } else {
            error "Gray spread: [get_full_name $cell] ($master) sits between a pointer register and its synchronizer"
        }
    }
}

# Latest arrival in ns of either transition at a pin from the rising edge of a clock
proc latest_arrival {pin clock} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [\^v]max (\S+) \^} [$path tag] -> name] && $name eq $clock} {
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
                if {$found eq "" || $time > $found} {
                    set found $time
                }
            }
        }
        $paths finish
    }
    return $found
}

# The one clock at a register and its latest rising arrival there in ns
proc clock_at {register} {
    set vertex [lindex [[get_pins -of_objects $register -filter "name == CLK"] vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock path_corner edge
        if {$edge eq "rise"} {
            lappend found $clock [expr {$time * 1e9}]
        }
    }
    if {[llength $found] != 2} {
        error "Gray spread: [get_full_name $register] has [expr {[llength $found] / 2}] rising clocks"
    }
    return $found
}

# Arrival is the launching clock's latency plus the path delay, both with the late derate
sta::worst_slack_cmd max
set results [open $::env(RESULTS) w]
puts $results [join {corner bus bit source launch capture latency path arrival} \t]
foreach pin $first_stages {
    set name [get_full_name $pin]
    if {![regexp {^(.*)\.meta\[(\d+)\]} $name -> bus bit]} {
        error "Gray spread: $name is no bit of a synchronizer's first stage"
    }
    set source [launching_register $pin]
    set source_name [get_full_name $source]
    if {![string match "*_gray\\\[$bit\\\]*" $source_name]} {
        error "Gray spread: $name is fed by $source_name, which is no Gray pointer bit $bit"
    }
    lassign [clock_at $source] launch latency
    set capture [lindex [clock_at [get_cells -of_objects $pin]] 0]
    if {$launch eq $capture} {
        error "Gray spread: $source_name and $name share $launch"
    }
    set arrival [latest_arrival $pin $launch]
    if {$arrival eq ""} {
        error "Gray spread: no arrival from $launch at $name"
    }
    puts $results [join [list $corner $bus $bit [regsub {\$.*} $source_name {}] $launch $capture \
        [format %.3f $latency] [format %.3f [expr {$arrival - $latency}]] [format %.3f $arrival]] \t]
}
close $results
puts "Gray spread: [llength $first_stages] first-stage bits measured, $corner corner"
