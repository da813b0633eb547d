# Clock insertion by stage against the tree budget: slow corner, with derates
source /opt/signoff/sdc.tcl

# Rising arrival of a clock at pins in ns, the latest (max) or the earliest (min)
proc clock_arrival {pins clock side} {
    set found ""
    foreach pin $pins {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            lassign $key name corner edge
            if {$name eq $clock && $corner eq "slow"} {
                set time [expr {$time * 1e9}]
                if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
        }
    }
    return $found
}

# Clock pins of the integrated clock gates inside the controllers
proc controller_gate_pins {controller} {
    set pins {}
    foreach cell [get_cells -hierarchical $controller.*] {
        if {[string match *clkp* [get_property $cell ref_name]]} {
            lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    return $pins
}

# From a register back through tree buffers and a leaf clock gate to the pin that drives
# the tree, which is the clock controller's output; the gate's pins are noted on the way
proc trace_tree {pin} {
    set gate {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            error "Clock report: the tree from [get_full_name $pin] starts at a port"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
            set pin [get_pins -of_objects $cell -filter "name == A"]
        } elseif {[string match *clkp* $master] && ![string match u_occ_* [get_full_name $cell]]} {
            set pin [get_pins -of_objects $cell -filter "name == CLK"]
            set gate [list $pin $driver]
        } else {
            return [list $driver $gate]
        }
    }
}

proc measured {value what} {
    if {$value eq ""} {
        error "Clock report: no arrival $what"
    }
    return $value
}

# Sinks: register and macro clock pins outside the controllers
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match u_occ_* [get_full_name [$pin instance]]]} {
        lappend sinks $pin
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        lappend sinks {*}[get_pins -of_objects $cell -filter "name =~ clk*"]
    }
}

# Arrivals come from a full timing update
sta::worst_slack_cmd max
set report [open $::env(REPORTS_DIR)/clock_insertion.txt w]
foreach {clock controller cap} {clk_dsp u_occ_dsp 3.2 clk_mem u_occ_mem 3.2} {
    # Stages along the path to the latest register or macro
    set latest_pin ""
    set latest ""
    foreach pin $sinks {
        set time [clock_arrival [list $pin] $clock max]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
            set latest_pin $pin
        }
    }
    measured $latest "at the registers"
    set earliest [measured [clock_arrival $sinks $clock min] "at the registers"]
    lassign [trace_tree $latest_pin] tree_root gate
    set controller_in [measured [clock_arrival [controller_gate_pins $controller] $clock max] "at the $controller clock gate"]
    set controller_out [measured [clock_arrival [list $tree_root] $clock max] "at the $controller output"]
    if {[llength $gate]} {
        set gate_in [clock_arrival [lrange $gate 0 0] $clock max]
        set gate_out [clock_arrival [lrange $gate 1 1] $clock max]
    } else {
        set gate_in $latest
        set gate_out $latest
    }

    puts $report "$clock insertion in ns to [get_full_name $latest_pin]"
    puts $report [format "  %-36s %6s %8s" stage budget measured]
    puts $report [format "  %-36s %6.2f %8.3f" "pin to controller" 0.5 $controller_in]
    puts $report [format "  %-36s %6.2f %8.3f" "through controller" 1.0 [expr {$controller_out - $controller_in}]]
    puts $report [format "  %-36s %6.2f %8.3f" "tree to leaf clock gates" 1.0 [expr {$gate_in - $controller_out}]]
    puts $report [format "  %-36s %6.2f %8.3f" "leaf clock gates to registers" 0.5 [expr {$latest - $gate_in}]]
    puts $report [format "  %-36s %6.2f %8.3f" "pin to the latest register or macro" $cap $latest]
    puts $report [format "  %-36s %6s %8.3f" "through the leaf clock gates alone" "" [expr {$gate_out - $gate_in}]]
    puts $report [format "  %-36s %6s %8.3f" "pin to the earliest register or macro" "" $earliest]
    puts $report ""
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_insertion.txt]
