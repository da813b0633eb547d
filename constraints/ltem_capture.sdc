# ltem at-speed capture mode
source constraints/ltem_common.tcl

# Clocks
# clk_dsp and clk_mem reach their trees through the controllers' fast gates, which open for one launch and one
# capture pulse. test_clk clocks the hclk tree through the hclk mux.
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
create_clock -name clk_mem -period 13.333 [get_ports clk_mem]
create_clock -name test_clk -period 50.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.40 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Capture holds scan_mode high and scan_en low, so the controllers' test gates stay shut, the hclk mux selects
# test_clk and every scan flop takes its functional input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Converter streams
set converter_inputs [get_ports {cnv_up_in_* cnv_dn_in_*}]
set converter_outputs [get_ports {cnv_up_out_* cnv_dn_out_*}]
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 4.5 $converter_inputs
set_input_delay {*}$outside -min 0.0 $converter_inputs
set_output_delay {*}$outside -max 5.0 $converter_outputs
set_output_delay {*}$outside -min 0.0 $converter_outputs

# AXI4 master
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max 6.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 6.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# AHB-Lite slave on test_clk
set test_inputs [concat [get_ports s_ahb_* -filter "direction == input"] [get_ports hresetn]]
set test_outputs [concat [get_ports s_ahb_* -filter "direction == output"] [get_ports irq]]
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

# Scan chain ports
# Capture holds scan_en low, so no register samples scan_in, and the tester reads the captured value on scan_out
# only after shifting resumes on test_clk. Their 20 ns budget is timed in shift. Here they are bounded like the
# other asynchronous ports, to one clk_dsp period from the pin or the launching clock pin, and hold is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 12.5 -ignore_clock_latency -to [get_ports scan_out*]

# Crossings between clk_dsp, clk_mem and test_clk
# Each such path ends at a two-flop synchronizer, carries data that a synchronized request or acknowledge holds
# stable, or carries a setting that changes only while the stream is stopped. It is bounded by the shorter of the
# two periods from the launching clock pin, and hold is not checked across the two clocks.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_mem]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_dsp]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks test_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk_dsp]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks test_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk_mem]

# Gray pointers of the staging buffers
# The first synchronizer stages get 3.0 ns from the launching clock pin, as in functional mode, so a pointer's bits
# reach them within 3.6 ns of one another.
# The patterns avoid literal dots, which a netlist read from Verilog escapes, and the count stops a run
# whose patterns match nothing, since a bound with an empty -to would cover every path of the clocks.
set gray_first_stages [get_pins {u_*_write_stage*_sync*meta*/D u_*_read_stage*_sync*meta*/D}]
if {[llength $gray_first_stages] != 80} {
    error "Gray pointers: [llength $gray_first_stages] first-stage pins found, 80 expected"
}
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks {clk_dsp clk_mem}] -to $gray_first_stages
