# ltem build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3

.PHONY: all
all: gds

# ---------------------------------------------------------------------------
# Flow: synthesis to GDS (OpenROAD-flow-scripts)
#
# Each stage restarts only when the content of its inputs changes. A stamp holds
# the hash of the stage's scripts, its part of flow/config.mk and the stamp of the
# stage before; it is rewritten only when that hash changes, so make's date check
# follows content, not dates.
# ---------------------------------------------------------------------------

FLOW_OUT ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_RESULTS = $(FLOW_OUT)/results
FLOW_STAMPS = $(FLOW_OUT)/stamps

# LTEM_ECO_TCL names an ECO that the route stage applies in the router's session (make handshake)
LTEM_ECO_TCL ?=

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	$(if $(LTEM_ECO_TCL),LTEM_ECO_TCL=$(abspath $(LTEM_ECO_TCL))) \
	LTEM_OUT=$(abspath $(FLOW_OUT)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	WORK_HOME=$(abspath $(FLOW_OUT)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	LOG_DIR=$(abspath $(FLOW_OUT))/logs \
	REPORTS_DIR=$(abspath $(FLOW_OUT))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_OUT))/objects

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl constraints/ltem_flow.sdc flow/macro_views.py \
	flow/scan_insert.tcl flow/scan_replace.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl \
	flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/clock_roots.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/tie_padding.tcl \
	flow/place_report.tcl
CTS_INPUTS = flow/cts_post.tcl flow/clock_report.tcl flow/tie_padding.tcl flow/clock_trunk.tcl
GRT_INPUTS = flow/global_route.tcl flow/tie_padding.tcl
ROUTE_INPUTS = flow/tie_padding.tcl flow/post_route.tcl $(LTEM_ECO_TCL)
FINAL_INPUTS = flow/unique_names.tcl

# Lines of flow/config.mk under one stage heading; the lines above the first heading
# belong to synthesis, since every stage reads them
config_section = awk '/^\# (Synthesis|Floorplan|Placement|Clock tree|Global route|Detailed route|ECO on the routed database|Finishing)$$/ { section = $$0 } \
	section == "$(1)" || ("$(1)" == "\# Synthesis" && section == "")' flow/config.mk

# Write the hash to $@ only if it changed
define update_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call update_stamp,sha256sum $(SYNTH_INPUTS); $(call config_section,# Synthesis))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(FLOORPLAN_INPUTS); $(call config_section,# Floorplan))

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(PLACE_INPUTS); $(call config_section,# Placement))

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(CTS_INPUTS); $(call config_section,# Clock tree))

$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(GRT_INPUTS); $(call config_section,# Global route))

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(ROUTE_INPUTS); $(call config_section,# Detailed route))

$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call update_stamp,cat $<; sha256sum $(FINAL_INPUTS); $(call config_section,# Finishing))

# Run-time SRAM views, never committed, are made afresh with synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(PYTHON) flow/macro_views.py $(PDK_ROOT) $(FLOW_OUT)/views
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	SCAN_DB=$(FLOW_RESULTS)/1_synth.odb TIELO_CELL_AND_PORT="sky130_fd_sc_hd__conb_1 LO" \
		openroad -exit -no_init -no_splash flow/scan_insert.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Database, DEF, netlist, SPEF and GDS of the finished block
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sha
	ROUTE_DB=$(FLOW_RESULTS)/5_route.odb openroad -exit -no_init -no_splash flow/unique_names.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds

.PHONY: synth floorplan place cts grt route gds clean-flow FORCE
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_RESULTS)/6_final.gds

clean-flow:
	rm -rf $(FLOW_OUT)

# ECO on a copy of the routed database: slew, capacitance and hold in every mode, then diodes and rerouting. It is
# not part of make gds, because its reroute in a new session has not converged (runs/eco_trials.rst).
ECO_OUT = build/eco

.PHONY: eco-trial
eco-trial: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/results $(ECO_OUT)/logs $(ECO_OUT)/reports $(ECO_OUT)/objects
	cp $(FLOW_RESULTS)/5_2_route.odb $(ECO_OUT)/results/5_2_route_pre_eco.odb
	ROUTE_DB=$(ECO_OUT)/results/5_2_route_pre_eco.odb openroad -exit -no_init -no_splash flow/unique_names.tcl
	$(ORFS) RESULTS_DIR=$(abspath $(ECO_OUT))/results LOG_DIR=$(abspath $(ECO_OUT))/logs \
		REPORTS_DIR=$(abspath $(ECO_OUT))/reports OBJECTS_DIR=$(abspath $(ECO_OUT))/objects \
		run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco

# ECO: stream handshake and coefficient read word
# The frozen RTL and flow stay as they are. make handshake runs the same flow in $(HANDSHAKE)/flow with
# eco/handshake.tcl applied at the start of the repair after routing, inside the router's session, since a routed
# database read into a new session has not routed again here (runs/eco_trials.rst). eco/handshake.patch makes the
# same change to a copy of the RTL and bench in $(HANDSHAKE)/src, whose synthesis is the netlist that the
# equivalence check of signoff/ltem_handshake.toml compares with the layout.
HANDSHAKE = build/handshake
HANDSHAKE_SRC = $(HANDSHAKE)/src
HANDSHAKE_SYNTH = $(HANDSHAKE)/synth
HANDSHAKE_CONFIG = signoff/ltem_handshake.toml

$(HANDSHAKE)/stamps/src.sha: FORCE
	$(call update_stamp,sha256sum eco/handshake.patch design.json $(RTL_FILES) $(sort $(wildcard tb/*)))

$(HANDSHAKE_SRC)/design.json: $(HANDSHAKE)/stamps/src.sha
	rm -rf $(HANDSHAKE_SRC)
	mkdir -p $(HANDSHAKE_SRC)
	cp -r rtl tb design.json $(HANDSHAKE_SRC)/
	patch -s -p1 -d $(HANDSHAKE_SRC) < eco/handshake.patch
	$(PYTHON) -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
		moved = lambda files: [sys.argv[1] + "/" + name for name in files]; \
		design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
		json.dump(design, open(path, "w"), indent=2)' $(HANDSHAKE_SRC)

$(HANDSHAKE_SYNTH)/results/1_synth.v: $(HANDSHAKE_SRC)/design.json $(FLOW_STAMPS)/synth.sha
	$(PYTHON) flow/macro_views.py $(PDK_ROOT) $(HANDSHAKE_SYNTH)/views
	$(MAKE) --no-print-directory FLOW_OUT=$(HANDSHAKE_SYNTH) \
		RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
		handshake-yosys

.PHONY: handshake-yosys
handshake-yosys:
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

.PHONY: handshake handshake-src handshake-function
handshake-src: $(HANDSHAKE_SRC)/design.json

# Every make of the ECO's flow folder names the ECO, or its route stamp would change and the route run again
HANDSHAKE_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(HANDSHAKE)/flow LTEM_ECO_TCL=eco/handshake.tcl \
	HANDOFF=$(HANDSHAKE)/handoff

handshake: $(HANDSHAKE_SYNTH)/results/1_synth.v
	$(HANDSHAKE_MAKE) gds
	$(MAKE) --no-print-directory $(HANDSHAKE)/frozen_start.odb

# Start of the [frozen] comparison: the global-route database under the final netlist's instance names, since Yosys
# reads no netlist with a cell and a wire of one name (flow/unique_names.tcl)
$(HANDSHAKE)/frozen_start.odb: $(HANDSHAKE)/flow/results/5_1_grt.odb
	cp $< $@
	ROUTE_DB=$@ openroad -exit -no_init -no_splash flow/unique_names.tcl

# Lock, design and bench of the ECO's RTL and bench copy
handshake-function: $(HANDSHAKE_SRC)/design.json signoff-views
	signoff run $(HANDSHAKE_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/handshake_function

# Hand-off views: GDS, abstract LEF, Liberty of each mode and corner (with its hold library), netlist, SPEF and the
# three-mode constraints.
# The small text views are also copied to handoff/, where they are committed.
HANDOFF ?= build/handoff
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS = ltem.lef $(foreach mode,$(HANDOFF_MODES),ltem_$(mode).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),ltem_$(mode)_$(corner).lib ltem_$(mode)_$(corner)_min.lib))

.PHONY: handoff check-views check-lef
handoff: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			MODE=$$mode CORNER=$$corner FINAL_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
			VIEWS=$(FLOW_OUT)/views OUT=$(HANDOFF) \
			openroad -exit -no_init -no_splash -threads 4 scripts/handoff_timing.tcl \
			> $(HANDOFF)/ltem_$${mode}_$$corner.log || exit 1; \
		done; \
	done
	FINAL_DB=$(FLOW_RESULTS)/6_final.odb OUT=$(HANDOFF) \
		openroad -exit -no_init -no_splash -threads 4 scripts/handoff_lef.tcl > $(HANDOFF)/ltem_lef.log
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) handoff/
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/ltem.gds
	FINAL_DB=$(FLOW_RESULTS)/6_final.odb OUT=$(HANDOFF)/ltem.v \
		openroad -exit -no_init -no_splash -threads 1 scripts/handoff_netlist.tcl > $(HANDOFF)/ltem_netlist.log
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/ltem.spef
	cd $(HANDOFF) && sha256sum ltem.gds ltem.v ltem.spef | tee ltem.sha256

# Port slack against each committed view and flat on the hand-off netlist and SPEF, in every mode and corner
check-views:
	mkdir -p $(HANDOFF)/check
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			for source in flat view; do \
				SOURCE=$$source MODE=$$mode CORNER=$$corner NETLIST=$(HANDOFF)/ltem.v SPEF=$(HANDOFF)/ltem.spef \
				VIEWS=$(FLOW_OUT)/views LIBERTY=handoff/ltem_$${mode}_$$corner.lib \
				LIBERTY_MIN=handoff/ltem_$${mode}_$${corner}_min.lib CONSTRAINTS=handoff/ltem_$$mode.sdc \
				RESULTS=$(HANDOFF)/check/$${mode}_$${corner}_$$source.tsv \
				sta -no_init -no_splash -threads 4 -exit scripts/view_timing.tcl \
				> $(HANDOFF)/check/$${mode}_$${corner}_$$source.log || exit 1; \
			done; \
		done; \
	done
	tclsh scripts/check_views.tcl $(HANDOFF)/check handoff/view_differences.tsv

# The committed abstract beside the kit's technology LEF, against the hand-off netlist's ports
check-lef:
	LEF=handoff/ltem.lef NETLIST=$(HANDOFF)/ltem.v \
		openroad -exit -no_init -no_splash -threads 1 scripts/check_lef.tcl

FORCE:

# ---------------------------------------------------------------------------
# Checks: sign-off groups, the reference model and the project's own scripts
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/ltem.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = build/signoff

include model/model.mk

.PHONY: function early check-floorplan placed-timing latency clock-insertion gray-spread scan-shift trigger four-state ci

# SRAM Liberty for sign-off, with the address and mask pins held to 0.5 ns
SIGNOFF_VIEWS = build/signoff_views

.PHONY: signoff-views
signoff-views:
	$(PYTHON) scripts/signoff_views.py $(PDK_ROOT) $(SIGNOFF_VIEWS)

# Lock, design, bench and mutants in one run
function: signoff-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Constraints and taps in every mode and corner, on the placed database
early: $(FLOW_RESULTS)/3_place.odb signoff-views
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl

placed-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 -no_splash scripts/placed_timing.tcl

# Last-tap staging read to output port, both legs, on the workload run
latency:
	scripts/latency.sh

# Insertion and skew of every tree in every mode, and the Gray pointer spread, on the routed block
clock-insertion: $(FLOW_RESULTS)/6_final.gds
	VIEWS=$(FLOW_OUT)/views scripts/clock_insertion.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

# Insertion by clock, mode and corner for the neighbors, written to handoff/ltem_insertion.rst. INSERTION_RUN
# names the run in its header, for example INSERTION_RUN="run 14".
.PHONY: insertion-report
insertion-report: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/insertion_report.py --db $(FLOW_RESULTS)/6_final.odb --spef $(FLOW_RESULTS)/6_final.spef \
		--views $(FLOW_OUT)/views --out build/insertion_report --report handoff/ltem_insertion.rst \
		--run "$(INSERTION_RUN)"

gray-spread: $(FLOW_RESULTS)/6_final.gds
	VIEWS=$(FLOW_OUT)/views scripts/gray_spread.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

# Netlist simulations of the final netlist: every scan chain shifted, and 200 triggers through each clock controller
scan-shift: $(FLOW_RESULTS)/6_final.gds
	scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.v

trigger: $(FLOW_RESULTS)/6_final.gds
	scripts/trigger_sim.sh $(FLOW_RESULTS)/6_final.v

# No control output unknown after reset, RTL in Icarus
four-state:
	scripts/four_state.sh

# Register map: its document, the hand-off copies and the bench table, all written from doc/registers.yaml
.PHONY: register-map check-register-map
register-map:
	$(PYTHON) scripts/register_map.py

check-register-map:
	$(PYTHON) scripts/register_map.py --check

ci: function handshake-function place early check-floorplan four-state

# The project's own checks on the ECO's layout, and on its RTL copy
HANDSHAKE_RTL = $(addprefix $(HANDSHAKE_SRC)/,$(RTL_FILES))
HANDSHAKE_CHECKS = clock-insertion gray-spread scan-shift trigger insertion-report check-views check-lef

.PHONY: handshake-checks
handshake-checks: handshake handshake-src
	@failed=""; \
	for check in $(HANDSHAKE_CHECKS); do \
		$(HANDSHAKE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	FOUR_STATE_OUT=$(HANDSHAKE)/four_state scripts/four_state.sh $(HANDSHAKE_RTL) || failed="$$failed four-state"; \
	LATENCY_OUT=$(HANDSHAKE)/latency scripts/latency.sh $(HANDSHAKE_RTL) || failed="$$failed latency"; \
	if [ -n "$$failed" ]; then echo "make handshake-checks: failed:$$failed"; exit 1; fi; \
	echo "make handshake-checks: every check passed"

# Full sign-off from a clean checkout: the ECO's flow to GDS, its hand-off views, the sign-off command and every
# script of the project's own. Each part runs even when an earlier one fails, and the target fails if any of them did.
.PHONY: signoff
signoff: handshake signoff-views
	@failed=""; \
	$(HANDSHAKE_MAKE) handoff || failed="$$failed handoff"; \
	signoff run $(HANDSHAKE_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory handshake-checks || failed="$$failed handshake-checks"; \
	for check in check-floorplan check-register-map; do \
		$(HANDSHAKE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
