# Constraints again with the tree built, so port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LTEM_SDC)
source $::env(LTEM_FLOW)/clock_report.tcl

# Setup at the slow corner, hold at the fast corner
estimate_parasitics -placement
repair_timing_helper

source $::env(LTEM_FLOW)/tie_padding.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
