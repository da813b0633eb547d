# Constraints again with the tree built, so port delays count from the registers' mean arrival. The clock nets get
# their placement parasitics once the clocks are propagated, since the resizer leaves ideal clock nets out. With the
# report ahead of the estimate, as in run 15, the tree's insertion table saw clock nets without wires (clk_dsp 2.180
# against 3.845 ns on run 15's tree, runs/tree_step_report.rst); the repair saw them with their wires either way.
set ::clock_tree_built 1
read_sdc $::env(LTEM_SDC)
estimate_parasitics -placement
source $::env(LTEM_FLOW)/clock_report.tcl

# Setup at the slow corner, hold at the fast corner
repair_timing_helper

source $::env(LTEM_FLOW)/tie_padding.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
