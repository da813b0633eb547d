# OpenROAD-flow-scripts configuration of the flat block ltem

export PLATFORM = sky130hd
export DESIGN_NAME = ltem
export DESIGN_NICKNAME = ltem

LTEM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
LTEM_FLOW := $(LTEM_ROOT)/flow
LTEM_OUT ?= $(LTEM_ROOT)/build/flow
export LTEM_FLOW LTEM_OUT

# Sources and the flow constraints
export VERILOG_FILES ?= $(sort $(wildcard $(LTEM_ROOT)/rtl/*.sv))
export SDC_FILE = $(LTEM_ROOT)/constraints/ltem_flow.sdc
export LTEM_SDC = $(SDC_FILE)

# SRAM views: run-time copies from flow/macro_views.py, GDS as shipped
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(LTEM_OUT)/views/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(LTEM_OUT)/views/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# Timing corners; the macros have a typical view only, used at both. Each corner reads a copy of its own under a
# library name of its own, since a second read of one file is skipped (STA-1140) and left the fast corner without
# the macros' timing.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach name,$(SRAM_NAMES),$(LTEM_OUT)/views/$(name)_TT_1p8V_25C_slow.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach name,$(SRAM_NAMES),$(LTEM_OUT)/views/$(name)_TT_1p8V_25C_fast.lib)

export NUM_CORES = 8
export OR_SEED = 1

# The scan_mode clock muxes sit ahead of the port delays' reference pins, where the
# stock metrics' report_checks -from does not end
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LTEM_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4

# Below four registers the enable muxes cost less area than a gate
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export LTEM_UTILIZATION = 0.45
export PRE_FLOORPLAN_TCL = $(LTEM_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LTEM_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(LTEM_FLOW)/tapcell.tcl
export PDN_TCL = $(LTEM_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export LTEM_MET4_PITCH = 27.6
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.66

# Routability mode reads the congestion over the macro rows, inflates the band's cells and took the
# target density to 0.97, after which legalization failed on 728 cells
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(LTEM_FLOW)/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL = $(LTEM_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(LTEM_FLOW)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(LTEM_FLOW)/place_report.tcl

# Clock tree
# flow/clock_trunk.tcl builds every clock net: a trunk from each pin to its root, which stands at the
# centroid of its sinks, the clk_dsp, clk_mem and hclk trees in three fixed levels, and test_clk from
# one junction to the three roots. The tree builder is handed one short net, which it leaves alone.
# The stock tree padded the branches to macros and clock gates and measured 6.3 ns of clk_dsp insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LTEM_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(LTEM_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05

# clkbuf_2 stages ahead of the test_clk branches to the clk_mem and hclk trees, so that the three trees' sinks
# meet test_clk together in shift
export LTEM_PADS_CLK_MEM = 2
export LTEM_PADS_HCLK = 3

# Global route
# flow/global_route.tcl replaces the stock stage, so that every incremental route may keep a congestion
# residue for the detailed router. The flow's variables for that stage are therefore not used.

# Detailed route
# The router stops early once it has no violation left. The bound only stops a route that doesn't converge: at
# 20 iterations runs 15 and 17 stopped with 145 and 111 violations, and run 18c, run 17's route given 50, was still
# converging at its 34th iteration (25 violations). 40 iterations end within about four and a half hours. Diodes go in at global route (flow/global_route.tcl): a trial with three rounds of diodes
# inside this session before any other repair (SKIP_ANTENNA_REPAIR_POST_DRT = 0, MAX_REPAIR_ANTENNAS_ITER_DRT = 3)
# is recorded in runs/route_run14.rst, and the router given a routed database in a new session did not converge
# (runs/eco_trials.rst).
# flow/post_route.tcl repairs inside this session, after the route: leaf clock gates whose registers see a slow
# clock edge get a copy, then slew and capacitance with 10% of each limit in hand, setup to zero, hold with the tree
# step's margin and, on the AHB inputs, the capture-mode allowance below, then the incremental route and at most
# LTEM_PR_ANTENNA_ROUNDS rounds of diodes. A gate slew of 0.23 ns at the slow corner leaves about 15 ps under the
# 150 ps that sign-off allows at the typical corner (runs/route_run20.rst). The gate split and the hold repair are switched off: with
# them, run 22 changed 320 cells, 33 of its 56 gate copies in the band's dense spot, and the reroute there fell only
# from 26,886 to 3,519 violations in nine iterations (runs/route_run22.rst). Without them, run 23 changed 223 cells
# and its reroute went the same way (19,485 to 1,034 violations in 13 iterations, over nine tenths in the dense spot).
# Run 24 took every change inside the dense spot back before the reroute (LTEM_PR_KEEP_OUT, x0 y0 x1 y1 in um, the
# box that held over nine tenths of those violations); its reroute still put 92% of its violations there (2,185 after
# six iterations), since the nets of changes outside the spot crossed it. With LTEM_PR_KEEP_OUT_NETS at 1 (run 25),
# a change is also taken back when one of its nets was routed through the spot or has pins on both sides of it, the
# wires of the nets through the spot are copied and laid back where a taken-back buffer or a diode round unrouted
# them, and diodes on those nets or in the spot are removed again, so that no rerouted wire enters the spot.
# Run 25 reached its final database with it: the reroute and the diode round converged to 0 router violations, and
# sign-off found 67 antenna nets (127), 698 slew and 12 capacitance pins at ss (1,286 and 18). But the hook's
# extractions dropped the router's patches, and sign-off failed on 1,789 met3 minimum-area results (runs/route_run25.rst).
# The hook's extraction now lays every wire back with its patches. Run 26, the recorded run, is run 25 with that:
# routing and DRC clean, the other figures as run 25's (runs/route_run26.rst). A second diode round of the same kind
# took run 26's route from 67 to 61 antenna nets, and its route ended clean (run 28, runs/route_run28.rst).
export PRE_DETAIL_ROUTE_TCL = $(LTEM_FLOW)/tie_padding.tcl
export POST_DETAIL_ROUTE_TCL = $(LTEM_FLOW)/post_route.tcl
export LTEM_ECO_TCL ?=
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export LTEM_RCX_RULES = $(RCX_RULES)
export LTEM_DONT_USE = $(DONT_USE_CELLS)
export LTEM_PR_SLEW_MARGIN = 10
export LTEM_PR_CAP_MARGIN = 10
export LTEM_PR_HOLD_MARGIN = 0.05
export LTEM_PR_GATE_SPLIT = 0
export LTEM_PR_GATE_SLEW = 0.23
export LTEM_PR_HOLD_REPAIR = 0
export LTEM_PR_KEEP_OUT = 700 500 1200 700
export LTEM_PR_KEEP_OUT_NETS = 1
export LTEM_PR_HOLD_EXTRA = 0.15
export LTEM_PR_HOLD_EXTRA_PORTS = s_ahb_* hresetn
export LTEM_PR_HOLD_EXTRA_CLOCK = hclk
export LTEM_PR_ANTENNA_ROUNDS = 2
# A last diode round that keeps its diodes on the dense spot's nets too, taken back unless its route ends clean
# within LTEM_PR_SPOT_ROUTE_ITERATIONS. Run 27 ended it with 95 router violations, all in the spot, after 15
# iterations, and took it back (runs/route_run27.rst), so it is switched off.
export LTEM_PR_SPOT_ANTENNA_ROUND = 0
export LTEM_PR_SPOT_ROUTE_ITERATIONS = 15
export LTEM_PR_ROUTE_TRIES = 4
export LTEM_PR_DIODE_CELL = sky130_fd_sc_hd__diode_2

# ECO on the routed database
# Hold is repaired with the margin of the clock-tree stage, and no repair may take setup below zero. Rerouted
# long nets can break the antenna rule again, so diodes and routing repeat for at most three rounds.
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0
export ECO_DIODE_CELL = sky130_fd_sc_hd__diode_2
export ECO_ANTENNA_ROUNDS = 3

# Hold repair in one mode leaves the endpoints that are within this much of a setup miss in another mode. A hold
# buffer adds up to about 1 ns at the slow corner, and the Gray pointers' first stages carry a 3.0 ns bound at speed.
export ECO_SETUP_GUARD = 1.5

# Finishing
# Static IR drop is judged by sign-off with the workload's power, so the flow's own estimate is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export USE_FILL = 0
