# ltem flow constraints, with every clock and with scan_mode and scan_en free

# The flow copies this file before reading it, so it sources nothing of its own. It is read again with
# ::clock_tree_built set to 1 after the clock tree is built, and the port delays then count from the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Slew limit
# Every net is held to 1.0 ns, as in sign-off. The run-time copy of the SRAM Liberty drops the 0.04 ns limit of the
# address and mask pins, and the library default applies to outputs only, so repair holds those pins to 1.0 ns too.
# The repair after routing buffers the ones over sign-off's 0.5 ns (flow/post_route.tcl).
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they take 10% each way at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Clocks
# test_clk reaches all three trees through the controllers' test gates and the hclk mux, so shift paths along the
# chains get hold repair, lockup latches included.
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
create_clock -name clk_mem -period 13.333 [get_ports clk_mem]
create_clock -name hclk -period 25.0 [get_ports hclk]
create_clock -name test_clk -period 50.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.40 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# The converter and AXI4 ports meet test_clk only in shift, where the scan flops ignore their functional inputs and
# sign-off holds the outputs to the 20 ns scan budget. The crossing bounds below would count the clock latency in
# their port delays a second time, so their paths against test_clk are false here.
set fast_inputs [concat $converter_inputs $axi_inputs]
set fast_outputs [concat $converter_outputs $axi_outputs]
set_false_path -from $fast_inputs -to [get_clocks test_clk]
set_false_path -from [get_clocks test_clk] -to $fast_outputs

# AHB-Lite slave, with hresetn timed for recovery and removal
set ahb_inputs [concat [get_ports s_ahb_* -filter "direction == input"] [get_ports hresetn]]
set ahb_outputs [concat [get_ports s_ahb_* -filter "direction == output"] [get_ports irq]]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 11.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Scan ports
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 20.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 20.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# The scan ports carry data only while test_clk clocks the trees. scan_mode is static and scan_en changes while the
# fast gates are shut. No register samples scan_in unless scan_en is high, and the tester reads scan_out only in
# shift, although it follows the last register of its chain in every mode. Their paths against the other clocks
# are false here, and the functional mode's own constraints bound them like asynchronous ports.
set_false_path -from $scan_inputs -to [get_clocks {clk_dsp clk_mem hclk}]
set_false_path -from [get_clocks {clk_dsp clk_mem hclk}] -to $scan_outputs

# Asynchronous inputs
# The domain resets reach the reset synchronizers and, through the scan bypass, every register of their domain.
# Only the wire delay is bounded, to one period of the domain, and removal is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_mem_n}]

# scan_trigger enters only the clock controllers' trigger synchronizers, which sample it on the raw pin clocks,
# so it is bounded by the shorter period with no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_trigger]
set_false_path -hold -from [get_ports scan_trigger]

# Crossings
# A path between two clocks ends at a synchronizer, carries data that a synchronized request holds stable or a
# setting that changes only while the stream is stopped, or joins registers that two clocks share through a clock
# controller or the hclk mux. It is bounded by the shorter of the two periods from the launching clock pin, and hold
# is not checked across the two clocks.
set clocks [list clk_dsp clk_mem hclk test_clk]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Gray pointers of the staging buffers
# The first synchronizer stages get 3.0 ns from the launching clock pin. With the 0.6 ns skew allowed between the
# launching registers, a pointer's bits reach them within 3.6 ns of one another, inside the 4 ns spread limit.
# The patterns avoid literal dots, which a netlist read from Verilog escapes, and the count stops a run
# whose patterns match nothing, since a bound with an empty -to would cover every path of the clocks.
set gray_first_stages [get_pins {u_*_write_stage*_sync*meta*/D u_*_read_stage*_sync*meta*/D}]
if {[llength $gray_first_stages] != 80} {
    error "Gray pointers: [llength $gray_first_stages] first-stage pins found, 80 expected"
}
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks {clk_dsp clk_mem}] -to $gray_first_stages
