# ltem build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3

.PHONY: all
all: cts

# ---------------------------------------------------------------------------
# Flow: synthesis to a trial clock tree (OpenROAD-flow-scripts)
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

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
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
CTS_INPUTS = flow/cts_post.tcl flow/clock_report.tcl flow/tie_padding.tcl

# Lines of flow/config.mk under one stage heading; the lines above the first heading
# belong to synthesis, since every stage reads them
config_section = awk '/^\# (Synthesis|Floorplan|Placement|Clock tree)$$/ { section = $$0 } \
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

.PHONY: synth floorplan place cts clean-flow FORCE
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:

# ---------------------------------------------------------------------------
# Checks: sign-off groups, the reference model and the project's own scripts
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/ltem.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = build/signoff

include model/model.mk

.PHONY: function early check-floorplan placed-timing latency ci

# Lock, design, bench and mutants in one run
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Constraints and taps in every mode and corner, on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl

placed-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 -no_splash scripts/placed_timing.tcl

# Last-tap staging read to output port, both legs, on the workload run
latency:
	scripts/latency.sh

ci: function place early check-floorplan
