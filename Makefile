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
MARGINS    := flow/margins.tcl
SETUP_TCL  := $(BUILD)/setup/tech.tcl

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR      := $(BUILD)/scan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
FINAL_DIR     := $(BUILD)/final
VIEWS_DIR     := $(BUILD)/views

NETLIST       := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(TOP).odb
SCAN_ODB      := $(SCAN_DIR)/$(TOP).odb
PLACE_ODB     := $(PLACE_DIR)/$(TOP).odb
CTS_ODB       := $(CTS_DIR)/$(TOP).odb
GRT_ODB       := $(GRT_DIR)/$(TOP).odb
ROUTE_ODB     := $(ROUTE_DIR)/$(TOP).odb
ECO_ODB       := $(ECO_DIR)/$(TOP).odb
FINAL_ODB     := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds

export TOP THREADS SETUP_TCL
export LAYER_RC_TCL := $(LAYER_RC)
export MARGINS_TCL  := $(MARGINS)
export SDC_FILE     := $(FUNC_SDC)

.PHONY: all setup synth units floorplan scan place cts grt route eco final gds views signoff \
        signoff-timing release-views ci-flow ir clean FORCE
all: views

setup:     $(SETUP_TCL)
synth:     $(NETLIST)
floorplan: $(FLOORPLAN_ODB)
scan:      $(SCAN_ODB)
place:     $(PLACE_ODB)
cts:       $(CTS_ODB)
grt:       $(GRT_ODB)
route:     $(ROUTE_ODB)
eco:       $(ECO_ODB)
final:     $(FINAL_ODB)
gds:       $(FINAL_GDS) doc/layout.png runs/layout_routed.png doc/integration_pins.png
views:     $(VIEWS_DIR)/views.done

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
	$(call stamp,$(SETUP_TCL) $(RTL_FILES) $(FUNC_SDC) $(LAYER_RC) $(MARGINS) $(SYNTH_SCRIPT),$(SYNTH_VERSION))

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
	$(call stamp,$(SETUP_TCL) $(NETLIST) $(UNITS_DIR)/units.tsv $(FUNC_SDC) $(LAYER_RC) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl,$(LAYOUT_VERSION))

$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/inputs.sha256
	OUT_DIR=$(@D) NETLIST=$(NETLIST) UNITS_TSV=$(UNITS_DIR)/units.tsv PDN_TCL=flow/pdn.tcl PINS_TCL=flow/pins.tcl \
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
	$(call stamp,$(SETUP_TCL) $(SCAN_ODB) $(FUNC_SDC) $(LAYER_RC) $(MARGINS) flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/port_hold.tcl,$(LAYOUT_VERSION))

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha256
	OUT_DIR=$(@D) SCAN_ODB=$(SCAN_ODB) STITCH_TCL=flow/stitch.tcl SPARES_TCL=flow/spares.tcl PORT_HOLD_TCL=flow/port_hold.tcl \
	    $(call run_layout,$(@D)/place.log,flow/place.tcl)
	python3 flow/vt_share.py $(SETUP_TCL) $(@D)/$(TOP).def | tee $(@D)/vt_share.txt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(@D)/$(TOP).def IMAGE_FILE=$(@D)/$(TOP).png \
	    openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# ===========================================================================
# Clock trees, hold repair and legalisation
# ===========================================================================

$(CTS_DIR)/inputs.sha256: $(PLACE_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(PLACE_ODB) $(FLOORPLAN_DIR)/slices.txt $(FUNC_SDC) $(LAYER_RC) $(MARGINS) flow/cts.tcl flow/skew.tcl flow/clock_levels.tcl flow/port_hold.tcl $(LAYOUT_OPTIONS_TCL),$(LAYOUT_VERSION))

$(CTS_ODB): $(CTS_DIR)/inputs.sha256
	OUT_DIR=$(@D) PLACE_ODB=$(PLACE_ODB) SLICES_FILE=$(FLOORPLAN_DIR)/slices.txt SKEW_TCL=flow/skew.tcl \
	    CLOCK_LEVELS_TCL=flow/clock_levels.tcl PORT_HOLD_TCL=flow/port_hold.tcl \
	    $(call run_layout,$(@D)/cts.log,flow/cts.tcl)

# ===========================================================================
# Global route and repair
# ===========================================================================

$(GRT_DIR)/inputs.sha256: $(CTS_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(CTS_ODB) $(FUNC_SDC) $(LAYER_RC) $(MARGINS) flow/grt.tcl flow/port_hold.tcl $(LAYOUT_OPTIONS_TCL),$(LAYOUT_VERSION))

$(GRT_ODB): $(GRT_DIR)/inputs.sha256
	OUT_DIR=$(@D) CTS_ODB=$(CTS_ODB) PORT_HOLD_TCL=flow/port_hold.tcl \
	    $(call run_layout,$(@D)/grt.log,flow/grt.tcl)

# ===========================================================================
# Detailed route
# ===========================================================================

$(ROUTE_DIR)/inputs.sha256: $(GRT_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(GRT_ODB) $(FUNC_SDC) $(LAYER_RC) flow/drt.tcl flow/skew.tcl,$(LAYOUT_VERSION))

$(ROUTE_ODB): $(ROUTE_DIR)/inputs.sha256
	OUT_DIR=$(@D) GRT_ODB=$(GRT_ODB) SKEW_TCL=flow/skew.tcl \
	    $(call run_layout,$(@D)/drt.log,flow/drt.tcl)

# ===========================================================================
# ECO on the routed block
# ===========================================================================

# The ECO times each pass on OpenRCX's extraction of its DEF, as sign-off
# and the views do.
EXTRACT_COMMAND := openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl

$(ECO_DIR)/inputs.sha256: $(ROUTE_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(ROUTE_ODB) $(FUNC_SDC) $(LAYER_RC) $(MARGINS_TCL) $(LAYOUT_OPTIONS_TCL) flow/eco.tcl flow/port_hold.tcl flow/extract.tcl flow/clock_trim.tcl flow/skew.tcl,$(LAYOUT_VERSION) $(shell openroad -version 2>/dev/null))

# The clock tree's threshold trim on the extracted wires comes first, so
# that the repair passes see the clock arrivals that sign-off will. Then
# one pass a corner, each on the last one's database. The TT and FF passes
# load SS beside their own corner, so that their hold cells see setup at SS.
# FF comes again last, because setup repair at SS can take back some of the
# hold that FF needs.
ECO_PASSES := 1_FF 2_TT 3_SS 4_FF

$(ECO_ODB): $(ECO_DIR)/inputs.sha256
	rm -rf $(@D)/0_clock; mkdir -p $(@D)/0_clock
	OUT_DIR=$(@D)/0_clock INPUT_ODB=$(ROUTE_ODB) SKEW_TCL=flow/skew.tcl EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	    $(call run_layout,$(@D)/0_clock/clock_trim.log,flow/clock_trim.tcl)
	input=$(@D)/0_clock/$(TOP).odb; \
	for pass in $(ECO_PASSES); do \
	    rm -rf $(@D)/$$pass; mkdir -p $(@D)/$$pass; \
	    OUT_DIR=$(@D)/$$pass INPUT_ODB=$$input CORNER=$${pass#*_} PORT_HOLD_TCL=flow/port_hold.tcl \
	    EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	        $(call run_layout,$(@D)/$$pass/eco.log,flow/eco.tcl); \
	    input=$(@D)/$$pass/$(TOP).odb; \
	done; \
	cp $$input $@; cp $${input%.odb}.def $(@D)/$(TOP).def

# ===========================================================================
# Fill, final database and GDS
# ===========================================================================

PLATFORM    := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LYT := $(PLATFORM)/KLayout/asap7.lyt

$(FINAL_DIR)/inputs.sha256: $(ECO_ODB) FORCE
	$(call stamp,$(SETUP_TCL) $(ECO_ODB) flow/finish.tcl flow/gds_merge.py,$(LAYOUT_VERSION) $(shell klayout -v))

$(FINAL_ODB): $(FINAL_DIR)/inputs.sha256
	OUT_DIR=$(@D) ECO_ODB=$(ECO_ODB) \
	    $(call run_layout,$(@D)/finish.log,flow/finish.tcl)

# kit_files NAMES gives the set-up's files of those names.
kit_files = $(shell echo 'source $(SETUP_TCL); puts [concat $(1)]' | tclsh)

# The kit ships no GDS of the macros, so their cells stay empty.
$(FINAL_GDS): $(FINAL_ODB)
	klayout -zz -rd def_file=$(FINAL_DIR)/$(TOP).def \
	    -rd lef_files="$(call kit_files,$$::tech_lef $$::cell_lefs $$::macro_lefs)" \
	    -rd gds_files="$(call kit_files,$$::cell_gds)" -rd tech_file=$(KLAYOUT_LYT) \
	    -rd allow_empty='fake.*' -rd top=$(TOP) -rd out_file=$@ -r flow/gds_merge.py \
	    2>&1 | tee $(@D)/gds.log

# Picture of the placed block for the README, with its macros and slices
# named, written from its DEF
doc/layout.png: $(PLACE_ODB)
	klayout -zz -rd def_file=$(PLACE_DIR)/$(TOP).def \
	    -rd lef_files="$(call kit_files,$$::tech_lef $$::cell_lefs $$::macro_lefs)" \
	    -rd macro_masters="$(call kit_files,$$::macro_masters)" -rd slices_file=$(FLOORPLAN_DIR)/slices.txt \
	    -rd out_file=$@ -rd width=900 -r flow/placement_picture.py > $(PLACE_DIR)/layout_picture.log 2>&1
	tail -1 $(PLACE_DIR)/layout_picture.log

# Pin map of the routed block for the integration notes
doc/integration_pins.png: $(FINAL_ODB)
	klayout -zz -rd def_file=$(FINAL_DIR)/$(TOP).def \
	    -rd lef_files="$(call kit_files,$$::tech_lef $$::cell_lefs $$::macro_lefs)" \
	    -rd macro_masters="$(call kit_files,$$::macro_masters)" \
	    -rd out_file=$@ -rd width=900 -r flow/pin_picture.py > $(FINAL_DIR)/pin_picture.log 2>&1
	tail -1 $(FINAL_DIR)/pin_picture.log

# Picture of the routed block for the run records, written from its DEF
runs/layout_routed.png: $(FINAL_ODB)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DIR)/$(TOP).def IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	    openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# ===========================================================================
# Hand-off views: GDS, LEF, netlist, SPEF, SDC and Liberty per mode
# ===========================================================================

VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF
VIEW_SPEF    := $(VIEWS_DIR)/$(TOP).spef
VIEW_SDCS    := $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.lib))
VIEW_PINS    := $(VIEWS_DIR)/$(TOP)_pins.csv
VIEW_SPARES  := $(VIEWS_DIR)/$(TOP)_spares.csv

# Each mode's SDC leaves out set_driving_cell, which the timing models would
# otherwise count into every arc.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc flow/view_header.tcl
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	tclsh flow/view_header.tcl $@ "make views from $< without set_driving_cell"

# The SPEF is OpenRCX's with the kit's rules, as at sign-off, because the
# layout tool's own extraction read 9% more capacitance on this block. The
# kit has one set of rules, so the one SPEF serves every corner.
$(VIEWS_DIR)/views.done: $(FINAL_ODB) $(FINAL_GDS) $(VIEW_SDCS) flow/extract.tcl flow/views.tcl flow/skew.tcl \
                         flow/view_header.tcl flow/spare_list.py
	rm -rf $(@D)/cells $(@D)/*.lib $(@D)/*.lef $(@D)/*.spef $(VIEW_PINS) $(VIEW_SPARES)
	SETUP_TCL=$(SETUP_TCL) LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def SPEF_FILE=$(VIEW_SPEF) \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(@D)/extract.log 2>&1
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        OUT_DIR=$(@D) FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	            MODE_SDC=constraints/$$mode.sdc SKEW_TCL=flow/skew.tcl MODE=$$mode CORNER=$$corner \
	            $(call run_layout,$(@D)/views_$${mode}_$$corner.log,flow/views.tcl); \
	    done; \
	done
	for view in $(@D)/$(TOP).lef $(VIEW_LIBS); do \
	    tclsh flow/view_header.tcl $$view "flow/views.tcl (make views) from the final layout"; \
	done
	cp $(FLOORPLAN_DIR)/pins.csv $(VIEW_PINS)
	tclsh flow/view_header.tcl $(VIEW_PINS) "flow/pins.tcl at the floorplan and copied by make views"
	python3 flow/spare_list.py $(FINAL_DIR)/$(TOP).def $(VIEW_SPARES)
	tclsh flow/view_header.tcl $(VIEW_SPARES) "flow/spare_list.py (make views) from the final layout"
	python3 flow/vt_share.py $(SETUP_TCL) $(@D)/$(TOP).v > $(@D)/cells/slvt_share.txt
	cp $(FINAL_GDS) $(@D)/$(TOP).gds
	touch $@

# The views that chip integration reads are committed in views/, and sign-off
# compares them with the ones just built. GDS, netlist and SPEF stay in the
# build.
RELEASE_VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_SPARES)

release-views: $(VIEWS_DIR)/views.done
	rm -rf views
	mkdir views
	cp $(RELEASE_VIEWS) views/

# ===========================================================================
# Sign-off
# ===========================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
# The project's own checks of the final layout follow the sign-off command,
# and each runs whatever the others gave.
PROJECT_CHECKS := equiv check-floorplan check-pins check-spares check-spare-reach check-scan check-vt check-skew \
                  check-clock-cells check-gating four-state ir ir-reproduce \
                  check-readback-proof check-lane-cut-proof check-tag-hold-proof check-views check-view-latency \
                  check-correlation

signoff: $(VIEWS_DIR)/views.done $(NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	    jobs=1; [ $$check = check-views ] && jobs=6; \
	    $(MAKE) -j $$jobs LAYOUT_STAGE=final $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Timing and electrical checks alone, between layouts
signoff-timing: $(FINAL_GDS) $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff-timing

# ===========================================================================
# Continuous integration: the flow through detailed route and ECO
# ===========================================================================

# The routed block is judged after its ECO, which is part of the flow. The
# figures come from the ECO's last pass at each corner, and the router's
# report from its last pass that routed.
ci-flow: $(ECO_ODB)
	python3 flow/eco_figures.py $(ECO_DIR) $(ROUTE_DIR)/drc.rpt $(ECO_PASSES)
	OUT_DIR=$(ECO_DIR) ROUTE_ODB=$(ECO_ODB) DRC_REPORT=$(ECO_DIR)/drc.rpt \
	    ROUTE_FIGURES=$(ECO_DIR)/figures.txt \
	    $(call run_layout,$(ECO_DIR)/route_check.log,flow/route_check.tcl)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff-early

# ===========================================================================
# Static drop of the routed grid
# ===========================================================================

# The instance powers come from sign-off's power check, which a whole
# sign-off run leaves in IR_POWER. IR_REFERENCE holds that run's own drop.
IR_DIR           := $(BUILD)/ir
IR_POWER         ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_REFERENCE     ?= $(BUILD)/signoff/$(TOP)/ir
IR_CORNER        ?= TT
IR_TOLERANCE_PCT ?= 10
LIMITS           := signoff/$(TOP).limits.toml

.PHONY: ir-reproduce ir-fails

$(IR_POWER):
	@echo "ir: no power report $@; run sign-off's power check on this layout first" >&2
	@exit 1

# ir_drop FOLDER,MACRO_POWER,MACRO_SCALE,POWER_TSV
ir_drop = rm -rf $(1) && mkdir -p $(1) && \
    OUT_DIR=$(1) IR_ODB=$(FINAL_ODB) POWER_TSV=$(4) LIMITS_TOML=$(LIMITS) IR_CORNER=$(IR_CORNER) \
    MACRO_POWER=$(2) MACRO_SCALE=$(3) REFERENCE_DIR=$(IR_REFERENCE) \
    TOLERANCE_PCT=$(IR_TOLERANCE_PCT) $(call run_layout,$(1)/ir.log,flow/ir_drop.tcl)

# Each macro at the specification's power in place of its Liberty power
ir: $(FINAL_ODB) $(IR_POWER)
	$(call ir_drop,$(IR_DIR)/spec,spec,1,$(IR_POWER))

# The macro powers that sign-off counts, Liberty's and the specification's
# together, must give sign-off's own drop within IR_TOLERANCE_PCT percent.
ir-reproduce: $(FINAL_ODB) $(IR_POWER)
	$(call ir_drop,$(IR_DIR)/signoff,signoff,1,$(IR_POWER))

# Macros at eight times the specification's power must fail on both rails,
# and so must a power report that lacks its last 1,000 instances.
ir-fails: $(FINAL_ODB) $(IR_POWER)
	status=0; $(call ir_drop,$(IR_DIR)/fails_power,spec,8,$(IR_POWER)) || status=$$?; \
	test $$status -ne 0 && \
	grep -q '^ir: FAIL: VDD drops .* over the limit' $(IR_DIR)/fails_power/ir_drop.txt && \
	grep -q '^ir: FAIL: VSS drops .* over the limit' $(IR_DIR)/fails_power/ir_drop.txt
	head -n -1000 $(IR_POWER) > $(IR_DIR)/fails_report.tsv
	status=0; $(call ir_drop,$(IR_DIR)/fails_report,spec,1,$(IR_DIR)/fails_report.tsv) || status=$$?; \
	test $$status -ne 0 && grep -q 'ir_drop: 1000 instances have no power' $(IR_DIR)/fails_report/ir.log
	@echo "ir-fails: the raised macro power and the short power report both failed"

# ===========================================================================
# Housekeeping
# ===========================================================================

clean:
	rm -rf $(BUILD)/setup $(SYNTH_DIR) $(UNITS_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(IR_DIR) \
	    $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR)

include checks/checks.mk
include checks/gating.mk
