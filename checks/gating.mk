# ===========================================================================
# gating.mk : clock gate duty and shift transparency
# ===========================================================================

.PHONY: check-gating check-gating-fails gating-slack gating-depth gating-lead gating-reports-fails

GATING_DIR     := $(BUILD)/checks/gating
GATING_BAD     := $(GATING_DIR)/bad
REPORTS_BAD    := $(GATING_DIR)/reports_bad
GATING_TIMEOUT ?= 600
GATING_MONITOR := checks/gating/gating_monitor.sv
GATING_BENCH   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# The models and bench files are those of the four-state simulation.
# gating_run FILES TOP PLUSARGS FOLDER
define gating_run
	@rm -rf $(4)
	@mkdir -p $(4)
	@printf '%s\n' $(1) > $(4)/files.f
	start=$$SECONDS; status=0; \
	timeout $(GATING_TIMEOUT) $(call run_sim,$(4)/files.f,$(2),$(3),$(4)/sim.log) > /dev/null || status=$$?; \
	echo "simulator exit $$status after $$((SECONDS - start)) s" > $(4)/exit.txt
endef

# The workload gives each gate's duty. The tables case reads the bin tables
# back and the random case ends in a stub flood that overflows the stub
# writers, which the workload does neither of, so a gate closed throughout
# the workload passes if it opens in one of them.
# gating_check RTL_FILES FOLDER
define gating_check
	$(call gating_run,$(1) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES) $(GATING_MONITOR),$(GATING_BENCH),+test=workload,$(2)/workload)
	$(call gating_run,$(1) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES) $(GATING_MONITOR),$(GATING_BENCH),+test=tables,$(2)/tables)
	$(call gating_run,$(1) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES) $(GATING_MONITOR),$(GATING_BENCH),+test=random,$(2)/random)
	$(call gating_run,$(1) $(MACRO_MODELS) $(KIT_MODELS) $(GATING_MONITOR) checks/gating/gating_shift_tb.sv,gating_shift_tb,,$(2)/shift)
	status=0; python3 checks/gating/gating_report.py $(2) > $(2)/result.txt || status=$$?; \
	echo "report exit $$status" >> $(2)/result.txt
endef

# ===========================================================================
# Workload duty and shift transparency
# ===========================================================================

check-gating:
	$(call gating_check,$(RTL_FILES),$(GATING_DIR))
	@cat $(GATING_DIR)/result.txt
	grep -qx 'report exit 0' $(GATING_DIR)/result.txt
	grep -qx 'GATING PASS' $(GATING_DIR)/result.txt

# ===========================================================================
# Failing copies
# ===========================================================================

# The first clock_gate instance of the RTL gets test_enable tied low in one
# copy, which must fail in shift, and the read-back capture gates get enable
# tied low in another, which must fail as never open. The capture holds no
# state that other gates' enables follow, so no other gate stays closed.
# A third copy ties low the enable of the stub writers' drop gates, which
# only the random case opens, and must fail on them as never open. Every
# gate that fails must be one that the planted statement makes.
# gating_faults COPY REASON
gating_faults = sed -n 's/^fault: \([^ ]*\): $(2)$$/\1/p' $(GATING_BAD)/$(1)/result.txt

check-gating-fails:
	@rm -rf $(GATING_BAD)
	python3 checks/gating/plant_gate_fault.py test_enable $(GATING_BAD)/test_enable/rtl $(RTL_FILES)
	python3 checks/gating/plant_gate_fault.py enable $(GATING_BAD)/enable/rtl $(RTL_FILES) --instance u_capture_gate
	python3 checks/gating/plant_gate_fault.py enable $(GATING_BAD)/drop/rtl $(RTL_FILES) --instance u_drop_gate
	$(call gating_check,$(addprefix $(GATING_BAD)/test_enable/rtl/,$(notdir $(RTL_FILES))),$(GATING_BAD)/test_enable)
	$(call gating_check,$(addprefix $(GATING_BAD)/enable/rtl/,$(notdir $(RTL_FILES))),$(GATING_BAD)/enable)
	$(call gating_check,$(addprefix $(GATING_BAD)/drop/rtl/,$(notdir $(RTL_FILES))),$(GATING_BAD)/drop)
	for copy in test_enable enable drop; do \
	    grep -E '^gating:|^GATING' $(GATING_BAD)/$$copy/result.txt | sed "s/^/$$copy copy: /"; \
	    grep -qx 'report exit 1' $(GATING_BAD)/$$copy/result.txt; \
	done
	faults=$$($(call gating_faults,test_enable,[0-9]* of [0-9]* clock edges passed with test_enable high)); \
	echo "test_enable copy: $$(echo "$$faults" | grep -c .) gates not transparent in shift"; \
	test -n "$$faults" && ! echo "$$faults" | grep -vE -f $(GATING_BAD)/test_enable/rtl/planted.txt \
	    | sed 's/^/unexpected fault: /'
	faults=$$($(call gating_faults,enable,never open)); \
	echo "enable copy: $$(echo "$$faults" | grep -c .) gates never open"; \
	test -n "$$faults" && ! echo "$$faults" | grep -vE -f $(GATING_BAD)/enable/rtl/planted.txt \
	    | sed 's/^/unexpected fault: /'
	faults=$$($(call gating_faults,drop,never open)); \
	echo "drop copy: $$(echo "$$faults" | grep -c .) gates never open"; \
	test -n "$$faults" && ! echo "$$faults" | grep -vE -f $(GATING_BAD)/drop/rtl/planted.txt \
	    | sed 's/^/unexpected fault: /'
	@echo "check-gating-fails: the gate closed in shift and the gates that never open were found"

# ===========================================================================
# Enable timing
# ===========================================================================

# Worst setup at SS and hold at FF over every gate's enable, on the views'
# extraction, one corner a session, with each enable's slack in a table.
gating-slack: $(VIEWS_DIR)/views.done
	@mkdir -p $(GATING_DIR)
	for corner in SS FF; do \
	    SETUP_TCL=$(SETUP_TCL) CORNER=$$corner FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(VIEW_SPEF) \
	        SDC_FILE=constraints/func.sdc SLACK_TABLE=$(GATING_DIR)/slack_$$corner.tsv \
	        $(call run_layout,$(GATING_DIR)/slack_$$corner.log,checks/gating_slack.tcl) > /dev/null; \
	done
	grep -h '^gating_slack: ' $(GATING_DIR)/slack_SS.log $(GATING_DIR)/slack_FF.log
	test $$(cat $(GATING_DIR)/slack_SS.log $(GATING_DIR)/slack_FF.log | grep -c '^gating_slack: .* worst ') -eq 4

# ===========================================================================
# Enable depth and clock lead
# ===========================================================================

# Logic levels from registers to each gate's enable, on the routed netlist
gating-depth: $(VIEWS_DIR)/views.done
	@mkdir -p $(GATING_DIR)
	python3 checks/gating/enable_depth.py --setup $(SETUP_TCL) $(VIEWS_DIR)/$(TOP).v > $(GATING_DIR)/depth.txt
	grep '^enable_depth: ' $(GATING_DIR)/depth.txt

# Clock arrival at each gate against its registers' latest, at SS on the
# views' extraction
gating-lead: $(VIEWS_DIR)/views.done
	@mkdir -p $(GATING_DIR)
	status=0; \
	SETUP_TCL=$(SETUP_TCL) CORNER=SS FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(VIEW_SPEF) SDC_FILE=constraints/func.sdc \
	    REPORT_FILE=$(GATING_DIR)/lead.txt \
	    $(call run_layout,$(GATING_DIR)/lead_SS.log,checks/gating_lead.tcl) > /dev/null || status=$$?; \
	grep '^gating_lead: ' $(GATING_DIR)/lead_SS.log; \
	test $$status -eq 0
	grep -q '^gating_lead: worst ' $(GATING_DIR)/lead.txt

# The first gate's enable is cut from its driver in a copy of the routed
# netlist, and the first gate's clock output from its branch in a copy of
# the final layout. Each report must stop on its copy.
gating-reports-fails: $(VIEWS_DIR)/views.done
	@rm -rf $(REPORTS_BAD)
	@mkdir -p $(REPORTS_BAD)
	sed '0,/\.ENA(/s/\.ENA([^)]*)/.ENA(enable_cut)/' $(VIEWS_DIR)/$(TOP).v > $(REPORTS_BAD)/enable_cut.v
	status=0; \
	python3 checks/gating/enable_depth.py --setup $(SETUP_TCL) $(REPORTS_BAD)/enable_cut.v \
	    > $(REPORTS_BAD)/depth.txt 2>&1 || status=$$?; \
	cat $(REPORTS_BAD)/depth.txt; \
	test $$status -eq 1
	grep -q '^enable_depth: FAIL net enable_cut has no driver' $(REPORTS_BAD)/depth.txt
	LAYOUT_ODB=$(FINAL_ODB) BAD_ODB=$(REPORTS_BAD)/gate_cut.odb \
	    $(call run_layout,$(REPORTS_BAD)/cut_gate_clock.log,checks/gating/cut_gate_clock.tcl) > /dev/null
	gate=$$(sed -n 's/^cut_gate_clock: \([^ ]*\) drives nothing/\1/p' $(REPORTS_BAD)/cut_gate_clock.log); \
	status=0; \
	SETUP_TCL=$(SETUP_TCL) CORNER=SS FINAL_ODB=$(REPORTS_BAD)/gate_cut.odb SPEF_FILE=$(VIEW_SPEF) \
	    SDC_FILE=constraints/func.sdc REPORT_FILE=$(REPORTS_BAD)/lead.txt \
	    $(call run_layout,$(REPORTS_BAD)/lead_SS.log,checks/gating_lead.tcl) > /dev/null || status=$$?; \
	grep '^gating_lead: ' $(REPORTS_BAD)/lead_SS.log; \
	test $$status -eq 1 && test -n "$$gate" && \
	    grep -qxF "gating_lead: FAIL $$gate drives no register" $(REPORTS_BAD)/lead_SS.log
	@rm -f $(REPORTS_BAD)/gate_cut.odb
	@echo "gating-reports-fails: the cut enable and the gate without registers were found"
