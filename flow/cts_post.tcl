# Constraints again with the tree built, so port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LTEM_SDC)
source $::env(LTEM_FLOW)/clock_report.tcl
