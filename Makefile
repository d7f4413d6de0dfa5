# ===========================================================================
# Makefile : implementation flow of windlass_tc
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS ?= 8
TOP     := windlass_tc
BUILD   := build

include tools/tools.mk

# ===========================================================================
# Inputs
# ===========================================================================

RTL_FILES  := $(sort $(wildcard rtl/*.v))
FUNC_SDC   := constraints/func.sdc
LAYER_RC   := flow/layer_rc.tcl
SETUP_TCL  := $(BUILD)/setup/tech.tcl

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR      := $(BUILD)/scan
PLACE_DIR     := $(BUILD)/place

NETLIST       := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(TOP).odb
SCAN_ODB      := $(SCAN_DIR)/$(TOP).odb
PLACE_ODB     := $(PLACE_DIR)/$(TOP).odb

export TOP THREADS SETUP_TCL
export LAYER_RC_TCL := $(LAYER_RC)
export SDC_FILE     := $(FUNC_SDC)

.PHONY: all setup synth units floorplan scan place ir clean FORCE
all: place

setup:     $(SETUP_TCL)
synth:     $(NETLIST)
floorplan: $(FLOORPLAN_ODB)
scan:      $(SCAN_ODB)
place:     $(PLACE_ODB)

# A stage reruns when the content of its inputs or the tool changes. Its
# stamp holds their hashes and is rewritten only when they differ.
# stamp FILES,WORDS
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ===========================================================================
# Set-up
# ===========================================================================

$(BUILD)/setup/inputs.sha256: FORCE
	$(call stamp,flow/setup.tcl,$(FLOW_HOME))

$(SETUP_TCL): $(BUILD)/setup/inputs.sha256
	tclsh flow/setup.tcl $(@D)

# ===========================================================================
# Synthesis
# ===========================================================================

$(SYNTH_DIR)/inputs.sha256: $(SETUP_TCL) FORCE
	$(call stamp,$(SETUP_TCL) $(RTL_FILES) $(FUNC_SDC) $(LAYER_RC) $(SYNTH_SCRIPT),$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	OUT_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(call run_synth,$(SYNTH_DIR)/synth.log)
	python3 flow/vt_share.py $(SETUP_TCL) $@ | tee $(SYNTH_DIR)/vt_share.txt

# Cells of each top-level unit, from a build that keeps the units apart
UNITS_DIR := $(BUILD)/units
UNITS     := ahb_slave reg_bridge_fabric reg_bridge_core reg_file reset_sync \
             stub_writer event_sequencer pair_engine outer_crossbar lane_arbiter \
             tag_tracker tracklet_calc output_buffer

units: $(UNITS_DIR)/cells.txt

$(UNITS_DIR)/inputs.sha256: $(SETUP_TCL) FORCE
	$(call stamp,$(SETUP_TCL) $(RTL_FILES) $(FUNC_SDC) $(LAYER_RC) tools/unit_counts.tcl,$(SYNTH_VERSION))

$(UNITS_DIR)/cells.txt: $(UNITS_DIR)/inputs.sha256
	OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" UNITS="$(UNITS)" \
	    $(call run_unit_counts,$(@D)/units.log)

# ===========================================================================
# Floorplan: die, macros, taps, power grid and pins
# ===========================================================================

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) $(UNITS_DIR)/cells.txt FORCE
	$(call stamp,$(SETUP_TCL) $(NETLIST) $(UNITS_DIR)/units.tsv $(FUNC_SDC) $(LAYER_RC) flow/floorplan.tcl flow/pdn.tcl,$(LAYOUT_VERSION))

$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/inputs.sha256
	OUT_DIR=$(@D) NETLIST=$(NETLIST) UNITS_TSV=$(UNITS_DIR)/units.tsv PDN_TCL=flow/pdn.tcl \
	    $(call run_layout,$(@D)/floorplan.log,flow/floorplan.tcl)

# ===========================================================================
# Scan flop swap
# ===========================================================================

$(SCAN_DIR)/inputs.sha256: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(FLOORPLAN_ODB) flow/scan.tcl,$(LAYOUT_VERSION))

$(SCAN_ODB): $(SCAN_DIR)/inputs.sha256
	OUT_DIR=$(@D) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	    $(call run_layout,$(@D)/scan.log,flow/scan.tcl)

# ===========================================================================
# Placement, chain stitching and repair
# ===========================================================================

$(PLACE_DIR)/inputs.sha256: $(SCAN_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(SCAN_ODB) $(FUNC_SDC) $(LAYER_RC) flow/place.tcl flow/stitch.tcl,$(LAYOUT_VERSION))

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha256
	OUT_DIR=$(@D) SCAN_ODB=$(SCAN_ODB) STITCH_TCL=flow/stitch.tcl \
	    $(call run_layout,$(@D)/place.log,flow/place.tcl)
	python3 flow/vt_share.py $(SETUP_TCL) $(@D)/$(TOP).def | tee $(@D)/vt_share.txt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(@D)/$(TOP).def IMAGE_FILE=$(@D)/$(TOP).png \
	    openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# ===========================================================================
# Static drop of the placed grid
# ===========================================================================

IR_DIR := $(BUILD)/ir
LIMITS := signoff/$(TOP).limits.toml

ir: $(IR_DIR)/ir_drop.txt

$(IR_DIR)/inputs.sha256: $(PLACE_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(PLACE_ODB) $(LIMITS) flow/ir_drop.tcl,$(LAYOUT_VERSION))

$(IR_DIR)/ir_drop.txt: $(IR_DIR)/inputs.sha256
	OUT_DIR=$(@D) PLACE_ODB=$(PLACE_ODB) LIMITS_TOML=$(LIMITS) \
	    $(call run_layout,$(@D)/ir.log,flow/ir_drop.tcl)

# ===========================================================================
# Housekeeping
# ===========================================================================

clean:
	rm -rf $(BUILD)/setup $(SYNTH_DIR) $(UNITS_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(IR_DIR)

include checks/checks.mk
