# ===========================================================================
# correlation.mk : layer RC fit and the correlation of estimates
# ===========================================================================

RC_FIT_DIR      := $(BUILD)/rc-fit
CORRELATION_DIR := $(BUILD)/correlation

# The stage folders that the fit and the check read. A copy of a whole run
# can stand in for build.
LAYOUT_BUILD ?= $(BUILD)
FIT_DEF      := $(LAYOUT_BUILD)/final/$(TOP).def
FIT_ODB      := $(LAYOUT_BUILD)/final/$(TOP).odb
MARGINS_TCL  ?= flow/margins.tcl

PATH_COUNT     ?= 1000
MARGIN_STAGES  := place cts grt route eco
EXTRACT_SCRIPT := openroad -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: rc-fit rc-fit-pooled check-correlation check-correlation-fails

rc-fit rc-fit-pooled check-correlation check-correlation-fails: THREADS := $(CHECK_THREADS)

# ===========================================================================
# Layer RC fit
# ===========================================================================

# Extraction is OpenRCX with the kit's rules, as at sign-off. The layout
# tool's own extraction read 9% more capacitance on this block.
rc-fit:
	@mkdir -p $(RC_FIT_DIR)
	SETUP_TCL=$(SETUP_TCL) LAYOUT_DEF=$(FIT_DEF) SPEF_FILE=$(RC_FIT_DIR)/$(TOP).spef \
	    $(EXTRACT_SCRIPT) flow/extract.tcl > $(RC_FIT_DIR)/extract.log 2>&1
	LAYOUT_ODB=$(FIT_ODB) OUT_DIR=$(RC_FIT_DIR) \
	    $(call run_layout,$(RC_FIT_DIR)/estimate_lengths.log,flow/estimate_lengths.tcl) > /dev/null
	cp $(LAYER_RC) $(RC_FIT_DIR)/layer_rc_before.tcl
	python3 flow/fit_layer_rc.py --def $(FIT_DEF) --extracted $(RC_FIT_DIR)/$(TOP).spef \
	    --estimates $(RC_FIT_DIR) --current $(RC_FIT_DIR)/layer_rc_before.tcl \
	    --out $(LAYER_RC) --report $(RC_FIT_DIR)/fit.txt
	LAYOUT_ODB=$(FIT_ODB) OUT_DIR=$(RC_FIT_DIR) \
	    $(call run_layout,$(RC_FIT_DIR)/write_estimates.log,flow/write_estimates.tcl) > /dev/null
	python3 flow/fit_layer_rc.py --def $(FIT_DEF) --extracted $(RC_FIT_DIR)/$(TOP).spef \
	    --estimates $(RC_FIT_DIR) --current $(LAYER_RC) --out $(LAYER_RC) \
	    --report $(RC_FIT_DIR)/fit.txt --verify $(RC_FIT_DIR)

# ===========================================================================
# Layer RC fit on several layouts together
# ===========================================================================

# FIT_LAYOUTS lists folders of layouts of one netlist, each holding the DEF
# and database of a final layout. Each gets a folder of its own under
# POOLED_DIR, named after it, with its extraction, estimates and single fit.
POOLED_DIR  := $(BUILD)/rc-fit-pooled
FIT_LAYOUTS ?=
FIT_OUT     ?= $(POOLED_DIR)/layer_rc.tcl

pooled_names   := $(notdir $(abspath $(FIT_LAYOUTS)))
pooled_layouts := $(foreach dir,$(FIT_LAYOUTS), \
    --layout $(dir)/$(TOP).def $(POOLED_DIR)/$(notdir $(dir))/$(TOP).spef $(POOLED_DIR)/$(notdir $(dir)))

# A layout's extraction and estimates are kept while the hashes of its DEF,
# the set-up, the two scripts, the tool and the via values stay the same.
# The via values are those of LAYER_RC, which the guide estimates carry.
rc-fit-pooled:
	test -n "$(FIT_LAYOUTS)" || { echo "rc-fit-pooled: FIT_LAYOUTS names no layout" >&2; exit 1; }
	test $(words $(pooled_names)) -eq $(words $(sort $(pooled_names))) || \
	    { echo "rc-fit-pooled: layout folders need names of their own: $(pooled_names)" >&2; exit 1; }
	@mkdir -p $(POOLED_DIR)
	cp $(LAYER_RC) $(POOLED_DIR)/layer_rc_before.tcl
	for layout in $(FIT_LAYOUTS); do \
	    out=$(POOLED_DIR)/$$(basename $$layout); \
	    test -f $$layout/$(TOP).def -a -f $$layout/$(TOP).odb || \
	        { echo "rc-fit-pooled: $$layout lacks $(TOP).def or $(TOP).odb" >&2; exit 1; }; \
	    mkdir -p $$out; \
	    { sha256sum < $$layout/$(TOP).def; \
	      cat $(SETUP_TCL) flow/extract.tcl flow/estimate_lengths.tcl | sha256sum; \
	      echo '$(LAYOUT_VERSION)'; grep -e '-via' $(LAYER_RC); } > $$out/inputs.sha256.new; \
	    if cmp -s $$out/inputs.sha256.new $$out/inputs.sha256; then \
	        echo "rc-fit-pooled: $$layout unchanged, its extraction and estimates are kept"; \
	        rm $$out/inputs.sha256.new; \
	        continue; \
	    fi; \
	    rm -f $$out/inputs.sha256; \
	    SETUP_TCL=$(SETUP_TCL) LAYOUT_DEF=$$layout/$(TOP).def SPEF_FILE=$$out/$(TOP).spef \
	        $(EXTRACT_SCRIPT) flow/extract.tcl > $$out/extract.log 2>&1; \
	    LAYOUT_ODB=$$layout/$(TOP).odb OUT_DIR=$$out LAYER_RC_TCL=$(POOLED_DIR)/layer_rc_before.tcl \
	        $(call run_layout,$$out/estimate_lengths.log,flow/estimate_lengths.tcl) > /dev/null; \
	    mv $$out/inputs.sha256.new $$out/inputs.sha256; \
	done
	python3 flow/fit_layer_rc.py $(pooled_layouts) --current $(POOLED_DIR)/layer_rc_before.tcl \
	    --out $(FIT_OUT) --report $(POOLED_DIR)/fit.txt
	for layout in $(FIT_LAYOUTS); do \
	    out=$(POOLED_DIR)/$$(basename $$layout); \
	    LAYOUT_ODB=$$layout/$(TOP).odb OUT_DIR=$$out LAYER_RC_TCL=$(FIT_OUT) \
	        $(call run_layout,$$out/write_estimates.log,flow/write_estimates.tcl) > /dev/null; \
	done
	python3 flow/fit_layer_rc.py $(pooled_layouts) --current $(FIT_OUT) --out $(FIT_OUT) \
	    --report $(POOLED_DIR)/fit.txt --verify-layouts
	python3 flow/layer_rc_spread.py --other before=$(POOLED_DIR)/layer_rc_before.tcl \
	    $(foreach name,$(pooled_names),--fit $(name)=$(POOLED_DIR)/$(name)/layer_rc.tcl) \
	    --pooled pooled=$(FIT_OUT) | tee $(POOLED_DIR)/spread.txt

# ===========================================================================
# Estimated against extracted delay
# ===========================================================================

# correlation_paths PARASITICS LAYER_RC FILE
define correlation_paths
	LAYOUT_ODB=$(FIT_ODB) PARASITICS=$(1) LAYER_RC_TCL=$(2) PATHS_FILE=$(3) \
	    EXTRACTED_PATHS=$(CORRELATION_DIR)/extracted.tsv \
	    $(call run_layout,$(basename $(3)).log,checks/correlation.tcl) | tail -1
endef

# The layout is read as it stands and never named as a prerequisite, since
# its rules would run the flow. Extraction is made again once the layout is
# newer than it.
define correlation_extract
	@mkdir -p $(CORRELATION_DIR)
	test -f $(FIT_DEF) -a -f $(FIT_ODB)
	if [ ! -f $(CORRELATION_DIR)/extracted.tsv -o $(FIT_DEF) -nt $(CORRELATION_DIR)/extracted.tsv ]; then \
	    SETUP_TCL=$(SETUP_TCL) LAYOUT_DEF=$(FIT_DEF) SPEF_FILE=$(CORRELATION_DIR)/$(TOP).spef \
	        $(EXTRACT_SCRIPT) flow/extract.tcl > $(CORRELATION_DIR)/extract.log 2>&1; \
	    LAYOUT_ODB=$(FIT_ODB) PARASITICS=extracted SPEF_FILE=$(CORRELATION_DIR)/$(TOP).spef \
	        PATH_COUNT=$(PATH_COUNT) PATHS_FILE=$(CORRELATION_DIR)/extracted.tsv \
	        $(call run_layout,$(CORRELATION_DIR)/extracted.log,checks/correlation.tcl) | tail -1; \
	fi
endef

# Sign-off's own timing counts when it is newer than the layout that it
# read; a copy of a run, or a layout that changed since, is timed here in
# the same way.
SIGNOFF_FACTS := $(if $(filter $(BUILD),$(LAYOUT_BUILD)),$(firstword $(foreach dir, \
    $(BUILD)/signoff-timing $(BUILD)/signoff/$(TOP), \
    $(shell find $(dir)/timing/func/SS/sta.tsv -newer $(FIT_DEF) 2>/dev/null))))
SIGNOFF_SLACK := $(or $(SIGNOFF_FACTS),$(CORRELATION_DIR)/signoff_slack.tsv)

define signoff_slack
	if [ -z "$(SIGNOFF_FACTS)" ] && [ ! -f $(SIGNOFF_SLACK) -o $(FIT_DEF) -nt $(SIGNOFF_SLACK) ]; then \
	    SETUP_TCL=$(SETUP_TCL) LAYOUT_DEF=$(FIT_DEF) SPEF_FILE=$(CORRELATION_DIR)/$(TOP).spef \
	        SLACK_FILE=$(SIGNOFF_SLACK) openroad -no_splash -threads 1 -exit checks/extracted_slack.tcl \
	        > $(CORRELATION_DIR)/signoff_slack.log 2>&1; \
	fi
endef

# Each stage's endpoints, timed from its own database as the stage times it
stage_endpoints = $(foreach stage,$(MARGIN_STAGES),--stage-endpoints $(stage)=$(CORRELATION_DIR)/stages/$(stage).tsv)
stage_reports   = --stage place=$(LAYOUT_BUILD)/place/wns.txt --stage cts=$(LAYOUT_BUILD)/cts/wns.txt \
    --stage grt=$(LAYOUT_BUILD)/grt/wns.txt --stage route=$(LAYOUT_BUILD)/route/wns.txt \
    --stage eco=$(LAYOUT_BUILD)/eco

check-correlation:
	$(correlation_extract)
	$(signoff_slack)
	@mkdir -p $(CORRELATION_DIR)/stages
	$(call correlation_paths,placement,$(LAYER_RC),$(CORRELATION_DIR)/placement.tsv)
	$(call correlation_paths,global_route,$(LAYER_RC),$(CORRELATION_DIR)/global_route.tsv)
	for stage in $(MARGIN_STAGES); do \
	    STAGE=$$stage STAGE_ODB=$(LAYOUT_BUILD)/$$stage/$(TOP).odb OUT_DIR=$(CORRELATION_DIR)/stages \
	        $(call run_layout,$(CORRELATION_DIR)/stages/$$stage.log,checks/stage_slack.tcl) | tail -1; \
	done
	python3 checks/correlation.py --extracted $(CORRELATION_DIR)/extracted.tsv \
	    --estimate placement=$(CORRELATION_DIR)/placement.tsv \
	    --estimate global_route=$(CORRELATION_DIR)/global_route.tsv \
	    --signoff $(SIGNOFF_SLACK) --margins $(MARGINS_TCL) \
	    --stage-wns synth=$(call synth_wns,$(LAYOUT_BUILD)/synth) $(stage_reports) $(stage_endpoints) \
	    --report $(CORRELATION_DIR)/correlation.txt

# A copy of the layer values at half their resistance and capacitance must
# fail, with a median error beyond the limit that the fitted values meet.
CORRELATION_BAD := $(CORRELATION_DIR)/half_rc

check-correlation-fails:
	$(correlation_extract)
	@mkdir -p $(CORRELATION_BAD)
	python3 checks/scale_layer_rc.py $(LAYER_RC) $(CORRELATION_BAD)/layer_rc.tcl 0.5
	$(call correlation_paths,placement,$(CORRELATION_BAD)/layer_rc.tcl,$(CORRELATION_BAD)/placement.tsv)
	$(call correlation_paths,global_route,$(CORRELATION_BAD)/layer_rc.tcl,$(CORRELATION_BAD)/global_route.tsv)
	status=0; python3 checks/correlation.py --extracted $(CORRELATION_DIR)/extracted.tsv \
	    --estimate placement=$(CORRELATION_BAD)/placement.tsv \
	    --estimate global_route=$(CORRELATION_BAD)/global_route.tsv \
	    --report $(CORRELATION_BAD)/correlation.txt || status=$$?; \
	test $$status -eq 1 && \
	awk '$$1 ~ /^(placement|global_route)$$/ && $$NF == "FAIL" && ($$5 + 0) > 5 { n++ } END { exit n != 2 }' \
	    $(CORRELATION_BAD)/correlation.txt
	@echo "check-correlation-fails: the halved layer values were found"

# ===========================================================================
# Hold cells by stage
# ===========================================================================

# A report, not a check: the hold cells of each stage's database by kind of
# end, with the standard-cell area.
HOLD_CELLS_DIR    := $(BUILD)/hold-cells
HOLD_CELLS_STAGES := cts grt route eco final

.PHONY: hold-cells

hold-cells: THREADS := $(CHECK_THREADS)

hold-cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	for stage in $(HOLD_CELLS_STAGES); do \
	    test -f $(LAYOUT_BUILD)/$$stage/$(TOP).odb; \
	    SETUP_TCL=$(SETUP_TCL) LAYOUT_ODB=$(LAYOUT_BUILD)/$$stage/$(TOP).odb STAGE=$$stage \
	        REPORT_FILE=$(HOLD_CELLS_DIR)/$$stage.txt \
	        $(call run_layout,$(HOLD_CELLS_DIR)/$$stage.log,checks/hold_cells.tcl) > /dev/null; \
	done
	head -1 $(HOLD_CELLS_DIR)/cts.txt
	for stage in $(HOLD_CELLS_STAGES); do sed -n 2p $(HOLD_CELLS_DIR)/$$stage.txt; done
