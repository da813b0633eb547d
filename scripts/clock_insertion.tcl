# Clock arrival at every register and macro clock pin, by tree, in one mode at one corner
# MODE=func CORNER=slow DB=... [SPEF=...] RESULTS=... openroad -exit -no_init -threads 2 scripts/clock_insertion.tcl

source scripts/timing_session.tcl

# Sinks: register clock pins, less the integrated clock gates, and the SRAM clock pins
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match *lclkp* [get_property [$pin instance] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/clk[01]$} [get_full_name $pin]]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}

# Tree roots: the controllers' OR cells, the hclk test mux and, for the controllers' own flops, the pin clocks
set roots [dict create \
    u_occ_dsp.u_clock_or.u_or dsp_clk \
    u_occ_mem.u_clock_or.u_or mem_clk \
    u_hclk_mux.u_mux ahb_clk]
set ports [dict create clk_dsp u_occ_dsp clk_mem u_occ_mem hclk hclk test_clk test_clk]

# Walk back from a net through buffers, inverters, delay cells and leaf clock gates to the root that drives it.
# Results are kept per net, since thousands of sinks share a few hundred tree nets.
set tree_of_net {}
proc tree_of {net} {
    global tree_of_net roots ports
    set name [get_full_name $net]
    if {[dict exists $tree_of_net $name]} {
        return [dict get $tree_of_net $name]
    }
    set port [get_ports -quiet -of_objects $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$port ne "" && [dict exists $ports [get_full_name $port]]} {
        set tree [dict get $ports [get_full_name $port]]
    } elseif {[llength $driver] != 1} {
        error "Clock insertion: net $name has [llength $driver] drivers and no clock port"
    } else {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $roots $cell_name]} {
            set tree [dict get $roots $cell_name]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
            set tree [tree_of [get_nets -of_objects [get_pins -of_objects $cell -filter "name == A"]]]
        } elseif {[string match *__conb_* $master]} {
            set tree tied
        } elseif {[string match *lclkp* $master]} {
            set tree [tree_of [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]]
        } else {
            error "Clock insertion: net $name is driven by $cell_name ($master), which is no tree cell"
        }
    }
    dict set tree_of_net $name $tree
    return $tree
}

# The controllers' own flops run on the pin clock and clock nothing else. They must exchange no data with the
# trees, because their arrival is left out of the trees' skew.
set registers {}
foreach cell [sta::all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach controller {u_occ_dsp u_occ_mem} {
    set flops [get_cells $controller.* -filter "ref_name =~ *__df*"]
    if {[llength $flops] == 0} {
        error "Clock insertion: no flops found in $controller"
    }
    set pending [get_pins -of_objects $flops -filter "direction == output"]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -of_objects $pin]
        if {[get_ports -quiet -of_objects $net] ne ""} {
            error "Clock insertion: $controller reaches a port through [get_full_name $net]"
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            if {[dict exists $seen $cell_name]} {
                continue
            }
            dict set seen $cell_name 1
            if {[dict exists $registers $cell_name] || [regexp {lclkp|sky130_sram_} [get_property $cell ref_name]]} {
                if {![string match $controller.* $cell_name]} {
                    error "Clock insertion: $controller reaches [get_full_name $load], outside the controller"
                }
            } else {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
}

# Rising arrival at the pin from the rising edge of each clock: late with the late derate, early with the early one
# Port 1 of each coefficient macro is tied off, clock included. Any other clock pin without a clock is unclocked.
sta::worst_slack_cmd max
set groups {}
set unclocked {}
set tied 0
dict for {name pin} $sinks {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        lappend unclocked $name
        continue
    }
    set tree [tree_of $net]
    if {$tree eq "tied"} {
        if {[regexp {^u_coef_mem\.u_coef_ram\[\d+\]\.u_macro/clk1$} $name]} {
            incr tied
        } else {
            lappend unclocked $name
        }
        continue
    }
    if {[string match u_occ_* $tree] && ![string match $tree.* $name]} {
        error "Clock insertion: $name runs on the pin clock outside its controller"
    }
    set vertex [lindex [$pin vertices] 0]
    set clocks {}
    foreach side {max min} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock path_corner edge
            if {$edge eq "rise"} {
                dict set clocks $clock $side [expr {$time * 1e9}]
            }
        }
    }
    if {![dict size $clocks]} {
        lappend unclocked $name
    }
    dict for {clock times} $clocks {
        if {![dict exists $times max] || ![dict exists $times min]} {
            error "Clock insertion: $clock reaches $name on one side only"
        }
        dict lappend groups [list $clock $tree] [list $name [dict get $times min] [dict get $times max]]
    }
}

# A clock that reaches several trees is one domain too, as test_clk is in shift
set domains {}
set domain_trees {}
dict for {key members} $groups {
    lassign $key clock tree
    if {![string match u_occ_* $tree]} {
        dict lappend domains $clock {*}$members
        dict lappend domain_trees $clock $tree
    }
}
dict for {clock members} $domains {
    if {[llength [dict get $domain_trees $clock]] > 1} {
        dict set groups [list $clock all] $members
    }
}

# One line per clock and tree: earliest and latest arrival in ns, skew as the larger spread of the late and the
# early arrivals, so that the derate between the two sides stays out of it
set results [open $::env(RESULTS) w]
puts $results [join {mode corner clock tree sinks earliest latest skew earliest_pin latest_pin} \t]
dict for {key members} $groups {
    lassign $key clock tree
    set early [lsort -real -index 1 $members]
    set late [lsort -real -index 2 $members]
    set early_spread [expr {[lindex $early end 1] - [lindex $early 0 1]}]
    set late_spread [expr {[lindex $late end 2] - [lindex $late 0 2]}]
    puts $results [join [list $mode $corner $clock $tree [llength $members] \
        [format %.3f [lindex $early 0 1]] [format %.3f [lindex $late end 2]] \
        [format %.3f [expr {max($early_spread, $late_spread)}]] [lindex $early 0 0] [lindex $late end 0]] \t]
}
foreach name $unclocked {
    puts $results [join [list $mode $corner none - 1 - - - $name $name] \t]
}
close $results
puts "Clock insertion: [dict size $sinks] clock pins, $tied tied off, [llength $unclocked] without a rising clock, $mode mode, $corner corner"
