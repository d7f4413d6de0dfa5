# ===========================================================================
# tools.mk : the tools that run each flow stage
# ===========================================================================

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout stages, one Tcl script each, and the tool's own options that they
# pass on
LAYOUT_TOOL    := laypnr
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
export LAYOUT_OPTIONS_TCL := tools/layout_options.tcl

# run_synth LOG
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(1)

# run_unit_counts LOG
run_unit_counts = $(SYNTH_TOOL) tools/unit_counts.tcl 2>&1 | tee $(1)

# run_layout LOG SCRIPT
run_layout = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(2) 2>&1 | tee $(1)

# synth_wns FOLDER gives the worst setup slack of the synthesis estimate, in
# ps, from the paths that its estimate report lists.
synth_wns = $(shell grep -o 'slack -\?[0-9.]*' $(1)/estimate.txt 2>/dev/null | awk '{print $$2}' | sort -g | head -1)
