# Worst setup and hold slack of each edge at every port of the block, flat or against its timing view, in one
# mode at one corner
# SOURCE=flat MODE=func CORNER=ss_100C_1v60 NETLIST=... SPEF=... VIEWS=... CONSTRAINTS=... RESULTS=... sta -exit scripts/view_timing.tcl
# SOURCE=view MODE=func CORNER=ss_100C_1v60 NETLIST=... LIBERTY=... LIBERTY_MIN=... CONSTRAINTS=... RESULTS=... sta -exit scripts/view_timing.tcl
set source $::env(SOURCE)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$source ni {flat view}} {
    error "View timing: unknown source '$source'"
}

# Ports of the netlist, from the declarations ahead of its first wire
set ports {}
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+);} $line -> direction range name]} {
        dict set ports $name [list $direction $range]
    } elseif {[regexp {^\s*(wire|sky130_|endmodule)} $line]} {
        break
    }
}
close $channel
if {[dict size $ports] == 0} {
    error "View timing: no ports in $::env(NETLIST)"
}

# Flat block, or the view as a cell under a top with the same ports
if {$source eq "flat"} {
    set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    set sram_views [lsort [glob -nocomplain $::env(VIEWS)/sky130_sram_*_TT_1p8V_25C.lib]]
    if {[llength $sram_views] != 2} {
        error "View timing: [llength $sram_views] SRAM views in $::env(VIEWS), 2 expected"
    }
    foreach library [concat $libraries $sram_views] {
        puts "Liberty at $corner: $library"
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design ltem
    read_spef $::env(SPEF)
} else {
    foreach library [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $::env(LIBERTY)] {
        puts "Liberty at $corner: $library"
        read_liberty $library
    }
    puts "Liberty at $corner for hold: $::env(LIBERTY_MIN)"
    read_liberty -min $::env(LIBERTY_MIN)
    set top [file rootname $::env(RESULTS)]_top.v
    set channel [open $top w]
    puts $channel "module ltem_view_top ([join [dict keys $ports] {, }]);"
    dict for {name declaration} $ports {
        lassign $declaration direction range
        puts $channel "  $direction $range $name;"
    }
    set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
    puts $channel "  ltem u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design ltem_view_top
    foreach port [get_ports *] {
        if {[llength [get_pins -quiet u_block/[get_full_name $port]]] != 1} {
            error "View timing: the view has no pin [get_full_name $port]"
        }
    }
}

# Port constraints
# Both timings read the hand-off constraints without the -reference_pin of the port budgets, since the view has
# no registers to refer to, and without the derates, which write_timing_model sets aside while it builds the
# view. The view also leaves out what names internal pins, and the design name. The cell library gives the
# driving cells.
set channel [open $::env(CONSTRAINTS)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set port_constraints {}
foreach line [split $text \n] {
    regsub {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[string match "set_timing_derate*" $line]} {
        continue
    }
    if {$source eq "view" && [regexp {get_pins|^current_design} $line]} {
        continue
    }
    append port_constraints $line \n
}
set constrained [file rootname $::env(RESULTS)].sdc
set channel [open $constrained w]
puts -nonewline $channel $port_constraints
close $channel
read_sdc $constrained

# Slack at each port bit, by check and edge
# A clock port has no slack of its own, and an input that nothing reads gets a slack from its input delay
# alone, so both are written as untimed.
set clock_ports {}
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
        lappend clock_ports [get_full_name $clock_source]
    }
}
set results [open $::env(RESULTS) w]
puts $results "port\tdirection\tsetup_rise_ns\tsetup_fall_ns\thold_rise_ns\thold_fall_ns"
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set row [list $name $direction]
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    set fanout [$edges has_next]
    $edges finish
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {$name in $clock_ports} {
            lappend row clock
        } elseif {$slack eq "" || abs($slack) > 1e6 || ($direction eq "input" && !$fanout)} {
            lappend row -
        } else {
            lappend row [format %.4f $slack]
            incr timed
        }
    }
    puts $results [join $row \t]
}
close $results
puts "View timing: $source $mode $corner, [llength [get_ports *]] ports, $timed slacks, $::env(RESULTS)"
