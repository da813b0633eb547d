# Global route, repair on its parasitics and antenna diodes
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(LTEM_FLOW)/tie_padding.tcl

# Routing resource per layer
# Every route between the band and the outer strips crosses a macro row through the gaps beside the macros,
# where no cell stands. With 0.45 and 0.35 on met1 and met2 the router saw too few tracks there and overflowed
# 5,706 times in run 11. At 0.3, 0.2 and 0.05 a trial on the same database left 780 after three iterations.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# Buffers at the SRAM outputs
# An SRAM output is held to 27.56 fF, and repair_design left u_coef_ram[1] dout0[26] at 282.8 fF in run 14's
# sign-off. Every macro output whose net spans more than 60 um or has more than four loads (about 10 fF of wire at
# 0.17 fF/um, and the pins) gets a buffer at the pin, which the legalizer below moves out of the halo. The span
# is read from the placed pins, so the choice does not depend on the route.
proc ltem_buffer_sram_outputs {min_span max_loads} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$iterm getAvgXY]
            if {![lindex $driver 0]} {
                error "ltem_buffer_sram_outputs: no location for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set xs [list [lindex $driver 1]]
            set ys [list [lindex $driver 2]]
            set loads 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                incr loads
                set point [$load getAvgXY]
                if {[lindex $point 0]} {
                    lappend xs [lindex $point 1]
                    lappend ys [lindex $point 2]
                }
            }
            foreach bterm [$net getBTerms] {
                incr loads
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $unit}]
            if {$span <= $min_span && $loads <= $max_loads} {
                continue
            }
            set x [expr {double([lindex $driver 1]) / $unit}]
            set y [expr {double([lindex $driver 2]) / $unit}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
                -buffer_name sram_out_$count
            incr count
        }
    }
    puts "SRAM output buffers: $count (span over $min_span um or more than $max_loads loads)"
}

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
global_route -start_incremental
ltem_buffer_sram_outputs 60 4
detailed_placement -max_displacement {800 500}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_buffers.rpt

# Slew and capacitance repair on global-route parasitics
# The resizer must not use the probe and low-power cells: loaded from a database the session has no dont-use
# list, and a probe_p_8 buffer, whose output is on met5, stopped the router (GRT-0029). Legalization gets room to
# leave a macro, since the stock limit of 100 rows left two wire buffers over an SRAM (DPL-0036).
# Run 14 repaired to the limit itself here and its sign-off, on extracted parasitics, found 811 pins over 1.0 ns at
# ss_100C_1v60 and 9 over their capacitance: the repair keeps 20% of the limits in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement -max_displacement {800 500}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold on global-route parasitics
# The flow SDC leaves scan_en free, so one repair sees the functional and the shift paths at both corners. Run 14
# missed hold by 0.008 ns at ff after routing with the tree step's 0.05 ns margin; the same margin is kept here on
# routed-like parasitics. repair_timing does not take setup below zero in doing so. It reroutes what it changes
# itself, so it stands outside an incremental block: inside one, its reroute stopped on congestion (GRT-0232).
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement -max_displacement {800 500}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antenna diodes
# Run 14 had 842 nets over the ratio with no diodes, and diodes inserted by the detailed router in its own session
# took its violations from 10 to 51,781 (runs/route_run14.rst). Repair here, on the guides, keeps 20% of the ratio
# in hand for the detailed router's detours, and leaves any congestion for the detailed router.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 20 -allow_congestion
# repair_antennas legalizes its diodes without the placement padding, and one diode stood in the two free sites
# beside a clkbuf_16 (DPL-0033): the diodes are legalized again with the padding and their nets rerouted
global_route -start_incremental
detailed_placement -max_displacement {800 500}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
