# ltem scan shift mode
source constraints/ltem_common.tcl

# Clocks
# clk_dsp and clk_mem stay defined because the clock controllers' trigger synchronizers and pulse counters run on
# the raw pin clocks in every mode.
create_clock -name test_clk -period 50.0 [get_ports test_clk]
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
create_clock -name clk_mem -period 13.333 [get_ports clk_mem]

set_clock_uncertainty -setup 1.5 [get_clocks test_clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.40 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_mode high, so test_clk passes the hclk mux into the hclk tree. scan_en stays free and is timed
# on test_clk with the other test inputs, to the scan select of every scan flop, the test enable of every clock
# gate and the controllers' test gates, which pass test_clk into the clk_dsp and clk_mem trees while it is high.
set_case_analysis 1 [get_ports scan_mode]

# The tester keeps scan_trigger low during shift, so the pulse window stays shut and the fast gates pass no edge.
# The timer can't follow that through the pulse counter, so the fast clocks are stopped at the gate outputs.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_dsp] [get_pins u_occ_dsp*u_fast_gate*u_icg/GCLK]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_mem] [get_pins u_occ_mem*u_fast_gate*u_icg/GCLK]

source /opt/signoff/sdc.tcl

# Ports on test_clk
set test_inputs [get_ports {cnv_up_in_* cnv_dn_in_* m_axi_* s_ahb_* hresetn scan_in* scan_en} -filter "direction == input"]
set test_outputs [all_outputs]
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 20.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 20.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Asynchronous inputs
# The domain resets pass the bypassed reset synchronizers straight to every register, and they also reach the
# controllers' own reset synchronizers on the raw pin clocks. The tester changes them only with the clocks stopped,
# so the wire delay is bounded to one period of the domain and removal is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_mem_n}]

# scan_trigger enters only the clock controllers' trigger synchronizers, which sample it on the raw pin clocks,
# so it is bounded by the shorter period with no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_trigger]
set_false_path -hold -from [get_ports scan_trigger]
