# Worst setup and hold slack of every path group at the slow and fast corners, ideal clocks, placement parasitics
# PLACED_DB=... [SDC=constraints/ltem_shift.sdc] openroad -exit -no_init scripts/placed_timing.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ltem_func.sdc"}]

# The SRAMs have a typical view only, which both corners share
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    read_liberty -corner $corner $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_liberty -corner $corner $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_db $::env(PLACED_DB)
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts [format "%-14s %-5s %-6s %9s  %s" group corner check slack_ns endpoint]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            foreach end [find_timing_paths -path_delay $side -corner $corner -path_group [list $group] -group_path_count 1] {
                puts [format "%-14s %-5s %-6s %9.3f  %s" $group $corner $check [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
            }
        }
    }
}
report_tns
report_wns
