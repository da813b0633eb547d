# Setup and hold at the slow and fast corners of a placed database, functional mode, ideal clocks
# openroad -exit -no_init -threads 4 scripts/placed_timing.tcl with PLACED_DB and SDC (default constraints/ltem_func.sdc)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ltem_func.sdc"}]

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

report_tns
report_wns
foreach group [sta::path_group_names] {
    puts "path group $group"
}
foreach clock {clk_dsp clk_mem hclk} {
    report_checks -path_delay max -corner slow -path_group $clock -format end -group_path_count 1
    report_checks -path_delay min -corner fast -path_group $clock -format end -group_path_count 1
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
