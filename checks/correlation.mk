# ===========================================================================
# correlation.mk : layer RC fit and the correlation of estimates
# ===========================================================================

RC_FIT_DIR      := $(BUILD)/rc-fit

# The stage folders that the fit and the check read. A copy of a whole run
# can stand in for build.
LAYOUT_BUILD ?= $(BUILD)
FIT_DEF      := $(LAYOUT_BUILD)/final/$(TOP).def
FIT_ODB      := $(LAYOUT_BUILD)/final/$(TOP).odb

EXTRACT_SCRIPT := openroad -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: rc-fit

rc-fit: THREADS := $(CHECK_THREADS)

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
