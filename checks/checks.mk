# ===========================================================================
# checks.mk : project checks beyond sign-off, and the CI sequence
# ===========================================================================

include tools/verify.mk

CHECKS_DIR := $(BUILD)/checks

# The layout that the checks judge: place now, the routed stage later
LAYOUT_STAGE ?= place
LAYOUT_DIR   := $(BUILD)/$(LAYOUT_STAGE)
LAYOUT_ODB   := $(LAYOUT_DIR)/$(TOP).odb
LAYOUT_DEF   := $(LAYOUT_DIR)/$(TOP).def

.PHONY: check-floorplan check-floorplan-fails check-pins check-pins-fails equiv equiv-fails \
        check-clock-cells check-clock-cells-fails \
        four-state four-state-fails check-vt check-vt-fails check-scan check-scan-fails lanes-variants ci \
        check-spares check-spares-fails check-spare-reach check-spare-reach-fails

# ===========================================================================
# Floorplan and scan targets
# ===========================================================================

# The chains are traced once, by the scan check's own rule, whose order file
# the floorplan check reads.
FLOORPLAN_CHAINS := $(BUILD)/scan-check/chains.hex
FLOORPLAN_BAD    := $(CHECKS_DIR)/floorplan_bad

# floorplan_check LAYOUT_ODB REPORT
floorplan_check = FLOORPLAN_ODB=$(FLOORPLAN_ODB) CHAIN_ORDER=$(dir $(FLOORPLAN_CHAINS))chains_order.txt \
    LAYOUT_ODB=$(1) $(call run_layout,$(2),checks/floorplan_check.tcl)

check-floorplan check-floorplan-fails: THREADS = $(CHECK_THREADS)

check-floorplan: $(LAYOUT_STAGE) $(FLOORPLAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)
	$(call floorplan_check,$(LAYOUT_ODB),$(CHECKS_DIR)/floorplan.txt)

# A copy of the layout with a logic cell in inner bin 0's pin channel, outer
# bin 0 flipped, a stub pin on the south edge and a capture register of bin
# table 2 moved 100 um away must fail on all four, whatever the pending list
# holds. An outer bin must face the centre line in every layout, while a bin table whose readers stand about its middle may
# face either way, as table 0 does in closure run 13.
check-floorplan-fails: $(LAYOUT_STAGE) $(FLOORPLAN_CHAINS)
	@mkdir -p $(FLOORPLAN_BAD)
	LAYOUT_ODB=$(LAYOUT_ODB) BAD_ODB=$(FLOORPLAN_BAD)/$(TOP).odb CHANNEL_MACRO=u_inner_bin0.u_macro \
	    FLIPPED_MACRO=u_outer_bin0.u_macro MOVED_PIN=stub_inner_valid \
	    $(call run_layout,$(FLOORPLAN_BAD)/make_bad_layout.log,checks/make_bad_layout.tcl)
	cell=$$(sed -n 's/^make_bad_layout: moved cell \([^ ]*\) .*/\1/p' $(FLOORPLAN_BAD)/make_bad_layout.log); \
	status=0; PENDING=/dev/null $(call floorplan_check,$(FLOORPLAN_BAD)/$(TOP).odb,$(FLOORPLAN_BAD)/check.txt) \
	    > /dev/null || status=$$?; \
	grep -E '^[a-z].*  (PASS|OPEN|FAIL)  ' $(FLOORPLAN_BAD)/check.txt; \
	test $$status -eq 1 && test -n "$$cell" && \
	grep -F "    fault: $$cell (" $(FLOORPLAN_BAD)/check.txt | grep -qF ") in the channel of u_inner_bin0.u_macro" && \
	grep -q '^    fault: u_outer_bin0\.u_macro: ' $(FLOORPLAN_BAD)/check.txt && \
	grep -q '^    fault: stub_inner_valid .* on the south edge' $(FLOORPLAN_BAD)/check.txt && \
	grep -q '^    fault: u_reg_file\.capture\[2\]\.word.* from the data pins of u_bin_table2\.u_macro$$' \
	    $(FLOORPLAN_BAD)/check.txt
	@echo "check-floorplan-fails: the cell in the channel, the flipped macro, the moved pin and the capture register were found"

# ===========================================================================
# Pin plan
# ===========================================================================

PINS_DIR   := $(CHECKS_DIR)/pins
PINS_BAD   := $(CHECKS_DIR)/pins_bad
PINS_TABLE := views/$(TOP)_pins.csv

# The layout is held to the plan computed from its own database and to the
# committed table of release 1.1, which a moved macro would leave behind.
# pin_check LAYOUT_ODB FOLDER
pin_check = LAYOUT_ODB=$(1) PINS_TCL=flow/pins.tcl PINS_TABLE=$(PINS_TABLE) OUT_DIR=$(2) \
    $(call run_layout,$(2)/pin_check.log,checks/pin_check.tcl)

# pin_faults COPY KIND gives the ports of a failing copy's plan or table faults.
pin_faults = sed -n 's/^$(2) fault: *\([^ ]*\) .*/\1/p' $(PINS_BAD)/$(1)/report.txt | sort -u | xargs

check-pins check-pins-fails: THREADS = $(CHECK_THREADS)

check-pins: $(LAYOUT_STAGE)
	@mkdir -p $(PINS_DIR)
	$(call pin_check,$(LAYOUT_ODB),$(PINS_DIR))

# One copy with stub_outer_data[5] two M5 tracks east of its slot and one
# with proj2_data[3] and proj2_data[4] swapped must each fail on exactly
# those ports, against the plan and the table alike.
# A third copy has proj2's buffer 40 sites east, with the pins placed again
# by the plan as the floorplan places them. It must pass the plan and fail
# the table on exactly the pins that moved with the buffer.
check-pins-fails: $(LAYOUT_STAGE)
	@rm -rf $(PINS_BAD)
	@mkdir -p $(PINS_BAD)
	LAYOUT_ODB=$(LAYOUT_ODB) PINS_TCL=flow/pins.tcl MOVED_PIN='stub_outer_data[5]' MOVED_EAST_UM=0.096 \
	    MOVED_ODB=$(PINS_BAD)/moved/$(TOP).odb SWAPPED_PINS='proj2_data[3] proj2_data[4]' \
	    SWAPPED_ODB=$(PINS_BAD)/swapped/$(TOP).odb MOVED_MACRO=u_proj_buffer2.g_ram.u_fifo_ram.u_macro \
	    MACRO_EAST_UM=2.16 MACRO_ODB=$(PINS_BAD)/macro/$(TOP).odb \
	    $(call run_layout,$(PINS_BAD)/make_bad_pins.log,checks/make_bad_pins.tcl)
	for copy in moved swapped macro; do \
	    status=0; $(call pin_check,$(PINS_BAD)/$$copy/$(TOP).odb,$(PINS_BAD)/$$copy) > /dev/null || status=$$?; \
	    grep -E '^(plan fault|table fault|pin check)' $(PINS_BAD)/$$copy/report.txt; \
	    test $$status -eq 1 || exit 1; \
	done
	test "$$($(call pin_faults,moved,plan))" = "stub_outer_data[5]"
	test "$$($(call pin_faults,moved,table))" = "stub_outer_data[5]"
	test "$$($(call pin_faults,swapped,plan))" = "proj2_data[3] proj2_data[4]"
	test "$$($(call pin_faults,swapped,table))" = "proj2_data[3] proj2_data[4]"
	followed=$$(sed -n 's/^make_bad_pins: followed \([^ ]*\)$$/\1/p' $(PINS_BAD)/make_bad_pins.log | sort -u | xargs); \
	echo "pins that moved with the buffer: $$(wc -w <<< "$$followed")"; \
	test -n "$$followed" && ! tr ' ' '\n' <<< "$$followed" | grep -qv '^proj2_' && \
	test -z "$$($(call pin_faults,macro,plan))" && \
	grep -q '^pin check: \([0-9]*\) of \1 pins at the plan with 0 differences, ' $(PINS_BAD)/macro/report.txt && \
	test "$$($(call pin_faults,macro,table))" = "$$followed"
	@echo "check-pins-fails: the moved pin, the swapped pair and the pins that moved with the buffer were found"

# ===========================================================================
# Spare cells
# ===========================================================================

SPARES_DIR    := $(CHECKS_DIR)/spares
SPARES_BAD    := $(SPARES_DIR)/bad
SPARES_TABLE  ?= views/$(TOP)_spares.csv
SPARES_LEFS    = $(call kit_files,$$::cell_lefs $$::macro_lefs)
SPARES_MOVED  := spare_lane0_pair_nand2_1
SPARES_JOINED := spare_bridge_inv_0/Y

# spare_check LAYOUT_DEF
spare_check = python3 checks/spare_check.py $(1) $(SPARES_TABLE) --lef $(SPARES_LEFS)

# The final layout is read as it stands and never named as a prerequisite,
# since its rule would run the flow.
check-spares:
	@mkdir -p $(SPARES_DIR)
	$(call spare_check,$(FINAL_DIR)/$(TOP).def) | tee $(SPARES_DIR)/report.txt

# The plan's reach (section 10.1): no register farther than this from the
# nearest spare group of the final layout
SPARE_REACH_UM := 30

# spare_reach LAYOUT_DEF
spare_reach = python3 checks/spare_reach.py $(1) $(SPARES_TABLE) --reach $(SPARE_REACH_UM)

# Each register's distance and nearest group go to reach.tsv.
check-spare-reach:
	@mkdir -p $(SPARES_DIR)
	$(call spare_reach,$(FINAL_DIR)/$(TOP).def) --table $(SPARES_DIR)/reach.tsv | tee $(SPARES_DIR)/reach.txt

# A copy of the final layout with one spare four sites east, and one with a
# spare inverter's output joined to a net that has loads, must each fail on
# exactly that spare. A copy cut off ahead of its nets must fail as unread.
check-spares-fails:
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)
	python3 checks/make_bad_spares.py $(FINAL_DIR)/$(TOP).def $(SPARES_BAD)/moved.def $(SPARES_BAD)/connected.def \
	    --move $(SPARES_MOVED) --sites 4 --connect $(SPARES_JOINED)
	sed '/^NETS /,$$d' $(FINAL_DIR)/$(TOP).def > $(SPARES_BAD)/cut.def
	for copy in moved connected cut; do \
	    status=0; $(call spare_check,$(SPARES_BAD)/$$copy.def) > $(SPARES_BAD)/$$copy.txt || status=$$?; \
	    grep -E '^(fault|spare check: cannot|SPARES)' $(SPARES_BAD)/$$copy.txt; \
	    test $$status -eq 1 || exit 1; \
	done
	test $$(grep -c '^fault: ' $(SPARES_BAD)/moved.txt) -eq 1
	grep -q '^fault: $(SPARES_MOVED): at (.*), listed at (' $(SPARES_BAD)/moved.txt
	test $$(grep -c '^fault: ' $(SPARES_BAD)/connected.txt) -eq 1
	grep -qF 'fault: $(SPARES_JOINED): output on net ' $(SPARES_BAD)/connected.txt
	grep -q '^spare check: cannot run: ' $(SPARES_BAD)/cut.txt
	@echo "check-spares-fails: the moved spare, the joined output and the cut layout were found"

# A copy of the final layout without the group of lane 2's reach masks,
# among the block's densest registers, must fail on reach with a register
# beyond the limit and nearest another group. A copy cut off halfway
# through its components, and a layout that is not there, must fail as
# unread.
REACH_BAD     := $(SPARES_DIR)/reach_bad
REACH_DROPPED := lane2_masks

check-spare-reach-fails:
	@rm -rf $(REACH_BAD)
	@mkdir -p $(REACH_BAD)
	python3 checks/make_bad_spares.py $(FINAL_DIR)/$(TOP).def --drop $(REACH_DROPPED) --dropped $(REACH_BAD)/dropped.def
	awk '/^COMPONENTS /{half = NR + $$2 / 2} half && NR > half {exit} {print}' $(FINAL_DIR)/$(TOP).def \
	    > $(REACH_BAD)/cut.def
	for copy in dropped cut missing; do \
	    status=0; $(call spare_reach,$(REACH_BAD)/$$copy.def) > $(REACH_BAD)/$$copy.txt || status=$$?; \
	    grep -E '^(spare reach: (group|cannot)|SPARE REACH)' $(REACH_BAD)/$$copy.txt; \
	    test $$status -eq 1 || exit 1; \
	done
	grep -q '^spare reach: group $(REACH_DROPPED): none of its ' $(REACH_BAD)/dropped.txt
	grep '^SPARE REACH FAIL: farthest register ' $(REACH_BAD)/dropped.txt | \
	    grep ' um from its nearest group [a-z0-9_]*, beyond $(SPARE_REACH_UM) um (' | grep -vq 'group $(REACH_DROPPED),'
	grep -q '^spare reach: cannot run: no END COMPONENTS' $(REACH_BAD)/cut.txt
	grep -q '^spare reach: cannot run: cannot read ' $(REACH_BAD)/missing.txt
	@echo "check-spare-reach-fails: the layout without group $(REACH_DROPPED), the cut layout and the missing one were found"

# ===========================================================================
# Equivalence of the layout's netlist with the RTL
# ===========================================================================

EQUIV_DIR    := $(CHECKS_DIR)/equiv
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_BUDGET ?= 1800

# Scan is compared in functional mode, so scan_out is left out of both sides.
equiv_environment = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(SYNTH_DIR)/stages \
    LIBERTY="$$(tclsh checks/liberty.tcl $(SETUP_TCL))" CLOCKS="$(EQUIV_CLOCKS)" \
    REMOVED_PORTS=scan_out CONSTANTS=scan_en=0 THREADS=$(CHECK_THREADS) BUDGET_S=$(EQUIV_BUDGET)

CHECK_THREADS ?= 4

$(EQUIV_DIR)/layout.v: $(LAYOUT_STAGE) FORCE
	@mkdir -p $(@D)
	LAYOUT_ODB=$(LAYOUT_ODB) NETLIST_FILE=$(@D)/layout_full.v \
	    $(call run_layout,$(@D)/write_netlist.log,checks/write_netlist.tcl)
	python3 checks/remove_ports.py $(@D)/layout_full.v $@ scan_out

equiv: $(EQUIV_DIR)/layout.v $(NETLIST)
	$(equiv_environment) WORK_DIR=$(EQUIV_DIR)/run NETLIST=$(EQUIV_DIR)/layout.v \
	    $(call run_equiv,$(EQUIV_DIR)/equiv.log)

# The same proof on a copy whose ahb_hresp driver is inverted must not pass.
# It takes about five minutes.
equiv-fails: $(EQUIV_DIR)/layout.v $(NETLIST)
	python3 checks/make_bad_netlist.py $(EQUIV_DIR)/layout.v $(EQUIV_DIR)/layout_bad.v ahb_hresp
	status=0; $(equiv_environment) WORK_DIR=$(EQUIV_DIR)/run_bad NETLIST=$(EQUIV_DIR)/layout_bad.v \
	    $(call run_equiv,$(EQUIV_DIR)/equiv_bad.log) || status=$$?; \
	test $$status -eq 1 -o $$status -eq 2
	@echo "equiv-fails: the inverted driver was not proved equal"

# ===========================================================================
# Four-state simulation
# ===========================================================================

FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_RUN := +test=smoke
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS   := $(sort $(wildcard tb/models/*.v))
KIT_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# four_state RTL_FILES FOLDER
define four_state
	@rm -rf $(2)
	@mkdir -p $(2)
	printf '%s\n' $(1) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES) tb/four_state_tb.sv > $(2)/files.f
	status=0; $(call run_sim,$(2)/files.f,four_state_tb,$(FOUR_STATE_RUN),$(2)/sim.log) || status=$$?; \
	grep -E '^(BENCH|FOUR-STATE) (PASS|FAIL)$$|^four-state:' $(2)/sim.log > $(2)/result.txt || true; \
	echo "simulator exit $$status" >> $(2)/result.txt
endef

four-state:
	$(call four_state,$(RTL_FILES),$(FOUR_STATE_DIR))
	@cat $(FOUR_STATE_DIR)/result.txt
	grep -qx 'simulator exit 0' $(FOUR_STATE_DIR)/result.txt
	grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/result.txt
	grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/result.txt

# A copy of the RTL whose output buffers' out_valid has no reset must fail.
FOUR_STATE_BAD := $(CHECKS_DIR)/four_state_bad

four-state-fails:
	@rm -rf $(FOUR_STATE_BAD)/rtl
	@mkdir -p $(FOUR_STATE_BAD)/rtl
	cp $(RTL_FILES) $(FOUR_STATE_BAD)/rtl/
	sed -i "/^ *out_valid *<= 1'b0;/d" $(FOUR_STATE_BAD)/rtl/output_buffer.v
	test $$(diff rtl/output_buffer.v $(FOUR_STATE_BAD)/rtl/output_buffer.v | grep -c '^<') -eq 1
	$(call four_state,$(addprefix $(FOUR_STATE_BAD)/,$(RTL_FILES)),$(FOUR_STATE_BAD)/sim)
	@cat $(FOUR_STATE_BAD)/sim/result.txt
	! grep -qx 'simulator exit 0' $(FOUR_STATE_BAD)/sim/result.txt
	grep -qx 'FOUR-STATE FAIL' $(FOUR_STATE_BAD)/sim/result.txt
	@echo "four-state-fails: the unreset out_valid was found"

# ===========================================================================
# SLVT share
# ===========================================================================

check-vt: $(LAYOUT_STAGE)
	@mkdir -p $(CHECKS_DIR)
	python3 flow/vt_share.py $(SETUP_TCL) $(LAYOUT_DEF) | tee $(CHECKS_DIR)/vt_share.txt

# A copy of the layout with every LVT cell made SLVT must fail.
check-vt-fails: $(LAYOUT_STAGE)
	@mkdir -p $(CHECKS_DIR)/vt_bad
	sed -E '/^COMPONENTS /,/^END COMPONENTS/ s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LAYOUT_DEF) \
	    > $(CHECKS_DIR)/vt_bad/$(TOP).def
	status=0; python3 flow/vt_share.py $(SETUP_TCL) $(CHECKS_DIR)/vt_bad/$(TOP).def \
	    > $(CHECKS_DIR)/vt_bad/vt_share.txt || status=$$?; \
	cat $(CHECKS_DIR)/vt_bad/vt_share.txt; \
	test $$status -eq 1 && grep -q '^FAIL: SLVT' $(CHECKS_DIR)/vt_bad/vt_share.txt
	@echo "check-vt-fails: the raised SLVT share was found"

# ===========================================================================
# Scan shift through every chain
# ===========================================================================

SCAN_CHECK_DIR := $(BUILD)/scan-check
SCAN_TIMEOUT   ?= 900
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v

$(SCAN_CHECK_DIR)/layout.v: $(LAYOUT_STAGE) FORCE
	@mkdir -p $(@D)
	LAYOUT_ODB=$(LAYOUT_ODB) NETLIST_FILE=$@ \
	    $(call run_layout,$(@D)/write_netlist.log,checks/write_netlist.tcl)

$(SCAN_CHECK_DIR)/chains.hex: $(LAYOUT_STAGE) FORCE
	@mkdir -p $(@D)
	python3 checks/scan_chains.py $(LAYOUT_DEF) --hex $@ --order $(@D)/chains_order.txt | tee $(@D)/chains.txt

# The kit has Verilog models of its RVT cells only, so the LVT and SLVT
# cells are generated as shells around them.
$(SCAN_CHECK_DIR)/cell_flavours.v: FORCE
	@mkdir -p $(@D)
	python3 checks/cell_flavours.py $(CELL_MODELS) --out $@

SCAN_INPUTS    := $(SCAN_CHECK_DIR)/layout.v $(SCAN_CHECK_DIR)/chains.hex $(SCAN_CHECK_DIR)/cell_flavours.v
SCAN_PLUSARGS  := +chains=$(SCAN_CHECK_DIR)/chains.hex

# scan_shift NETLIST FOLDER
define scan_shift
	@rm -rf $(2)
	@mkdir -p $(2)
	printf '%s\n' $(CELL_MODELS) $(SCAN_CHECK_DIR)/cell_flavours.v $(MACRO_MODELS) $(1) \
	    tb/scan_shift_tb.sv > $(2)/files.f
	start=$$SECONDS; status=0; \
	timeout $(SCAN_TIMEOUT) $(call run_gate_sim,$(2)/files.f,scan_shift_tb,$(SCAN_PLUSARGS),$(2)/sim.log) \
	    || status=$$?; \
	grep -E '^(scan:|SCAN (PASS|FAIL)$$)' $(2)/sim.log > $(2)/result.txt || true; \
	echo "simulator exit $$status after $$((SECONDS - start)) s" >> $(2)/result.txt
endef

check-scan: $(SCAN_INPUTS)
	$(call scan_shift,$(SCAN_CHECK_DIR)/layout.v,$(SCAN_CHECK_DIR)/sim)
	@cat $(SCAN_CHECK_DIR)/sim/result.txt
	grep -qE '^simulator exit 0 ' $(SCAN_CHECK_DIR)/sim/result.txt
	grep -qx 'SCAN PASS' $(SCAN_CHECK_DIR)/sim/result.txt

# A copy of the netlist with chain 3 cut and a flop of chain 8 swapped with
# one of chain 9 must fail on those three chains and no other.
SCAN_BAD := $(SCAN_CHECK_DIR)/bad

check-scan-fails: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_BAD)
	python3 checks/make_bad_chains.py $(SCAN_CHECK_DIR)/layout.v $(SCAN_CHECK_DIR)/chains_order.txt \
	    $(SCAN_BAD)/layout.v --cut 3:480 --swap 8:200,9:600
	$(call scan_shift,$(SCAN_BAD)/layout.v,$(SCAN_BAD)/sim)
	@cat $(SCAN_BAD)/sim/result.txt
	! grep -qE '^simulator exit 0 ' $(SCAN_BAD)/sim/result.txt
	grep -qx 'SCAN FAIL' $(SCAN_BAD)/sim/result.txt
	test "$$(grep -E '^scan: chain +[0-9]+ .*FAIL$$' $(SCAN_BAD)/sim/result.txt | awk '{print $$3}' | xargs)" = "3 8 9"
	@echo "check-scan-fails: the cut chain and the swapped flops were found"

# ===========================================================================
# Testbench at other LANES values
# ===========================================================================

# The smoke and random runs on RTL copies built at LANES = 2 and 3
lanes-variants:
	OUT_DIR=$(BUILD)/lanes-variants THREADS=$(CHECK_THREADS) bash checks/lanes_variants.sh

# ===========================================================================
# Layer RC fit and correlation
# ===========================================================================

include checks/correlation.mk
include checks/proofs.mk

# ===========================================================================
# Continuous integration
# ===========================================================================

# The flow's own CI target, which routes, once the Makefile has one, and
# placement until then
ifneq ($(shell grep -lsE '^ci-flow *:' Makefile $(wildcard *.mk */*.mk)),)
CI_FLOW_TARGET   := ci-flow
CI_LAYOUT_STAGE  := eco
else
CI_FLOW_TARGET   := place
CI_LAYOUT_STAGE  := place
endif

ci:
	CI_FLOW_TARGET=$(CI_FLOW_TARGET) CI_LAYOUT_STAGE=$(CI_LAYOUT_STAGE) MAKE="$(MAKE)" bash checks/ci.sh

# ===========================================================================
# Core clock skew at every corner
# ===========================================================================

SKEW_DIR := $(BUILD)/views

check-skew:
	python3 checks/skew_check.py $(SKEW_DIR)

# A spread of 61 ps at one corner must fail, and so must a sink whose
# arrival could not be read.
check-skew-fails:
	@mkdir -p $(CHECKS_DIR)/skew_bad
	for corner in SS TT FF; do \
	    printf 'corner sinks     early     late   spread\n%s     flops     100.0    150.0     50.0\n%s     all       100.0    150.0     50.0\n' \
	        $$corner $$corner > $(CHECKS_DIR)/skew_bad/skew_$$corner.txt; \
	done
	sed -i 's/150.0     50.0$$/161.0     61.0/' $(CHECKS_DIR)/skew_bad/skew_TT.txt
	if python3 checks/skew_check.py $(CHECKS_DIR)/skew_bad; then \
	    echo "check-skew-fails: the check passed a 61 ps spread"; exit 1; \
	fi
	sed -i 's/161.0     61.0$$/150.0     50.0/' $(CHECKS_DIR)/skew_bad/skew_TT.txt
	echo 'FF     unparsed 1 sinks, first u_example/CLK' >> $(CHECKS_DIR)/skew_bad/skew_FF.txt
	if python3 checks/skew_check.py $(CHECKS_DIR)/skew_bad; then \
	    echo "check-skew-fails: the check passed a sink without an arrival"; exit 1; \
	fi
	@echo "check-skew-fails: the 61 ps spread and the sink without an arrival were both caught"

# ===========================================================================
# Cell sizes on the clock trees
# ===========================================================================

CLOCK_NETLIST := $(VIEWS_DIR)/$(TOP).v

check-clock-cells: $(VIEWS_DIR)/views.done
	python3 checks/clock_cells.py $(CLOCK_NETLIST)

# A copy with one buffer behind a clock gate made BUFx2 must fail.
check-clock-cells-fails: $(VIEWS_DIR)/views.done
	@mkdir -p $(CHECKS_DIR)/clock_cells_bad
	sed '0,/^ *BUFx4_ASAP7_75t_L gated_clock_buffer/s//  BUFx2_ASAP7_75t_L gated_clock_buffer/' \
	    $(CLOCK_NETLIST) > $(CHECKS_DIR)/clock_cells_bad/$(TOP).v
	test $$(diff $(CLOCK_NETLIST) $(CHECKS_DIR)/clock_cells_bad/$(TOP).v | grep -c '^>') -eq 1
	if python3 checks/clock_cells.py $(CHECKS_DIR)/clock_cells_bad/$(TOP).v; then \
	    echo "check-clock-cells-fails: the check passed a BUFx2 on a clock net"; exit 1; \
	fi
	@echo "check-clock-cells-fails: the BUFx2 on a gated clock was found"

# ===========================================================================
# Hand-off views
# ===========================================================================

VIEW_CHECK_DIR := $(CHECKS_DIR)/views
VIEW_KEYS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_MACROS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

# A timing model may ask up to 2 ps less and 20 ps more than the block's
# own timing. It comes from the layout tool's timer, which takes the
# conditional arcs of the AO and OA cells more pessimistically than
# OpenSTA. The netlist with its SPEF, with the port budgets counted from
# sign-off's reference registers, must give sign-off's slack within 1 ps.
MODEL_OPTIMISM_PS  ?= 2
MODEL_PESSIMISM_PS ?= 20
SLACK_TOLERANCE_PS ?= 1

.PHONY: check-views check-views-fails

check-views check-views-fails: THREADS := $(CHECK_THREADS)

# The final layout and views.done are read as they stand and never named
# as prerequisites, since their rules would run the flow. The view files
# have no rules of their own, so a missing one stops make.
$(VIEW_CHECK_DIR)/block.tsv: checks/view_block.tcl FORCE
	@mkdir -p $(@D)
	LAYOUT_ODB=$(FINAL_ODB) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef OUT_FILE=$@ \
	    $(call run_layout,$(@D)/block.log,checks/view_block.tcl) > /dev/null

# The netlist and SPEF timed alone, one mode and corner a session: the port
# timing with the view SDC, and the slack with the mode's own SDC.
# view_timing PART,SDC[,SETTINGS]
define view_timing
	@mkdir -p $(@D)
	$(3) SETUP_TCL=$(SETUP_TCL) TOP=$(TOP) CORNER=$(word 2,$(subst _, ,$*)) NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    SPEF_FILE=$(VIEW_SPEF) SDC_FILE=$(2) PART=$(1) OUT_FILE=$@ \
	    sta -no_splash -exit checks/view_timing.tcl > $(@:.tsv=.log) 2>&1
endef

$(VIEW_CHECK_DIR)/ports_%.tsv: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEF) $(VIEW_SDCS) checks/view_timing.tcl
	$(call view_timing,ports,$(VIEWS_DIR)/$(TOP)_$(word 1,$(subst _, ,$*)).sdc)

# The slack's port budgets count from sign-off's own reference registers,
# so the slack is timed again at every check, from sign-off's folder as it
# stands.
SIGNOFF_TIMING = $(dir $(SIGNOFF_REPORT))timing/$(word 1,$(subst _, ,$(1)))/$(word 2,$(subst _, ,$(1)))/sta.tsv

$(VIEW_CHECK_DIR)/slack_%.tsv: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEF) $(VIEW_MODES:%=constraints/%.sdc) checks/view_timing.tcl FORCE
	test -f $(call SIGNOFF_TIMING,$*)
	$(call view_timing,slack,constraints/$(word 1,$(subst _, ,$*)).sdc,REFERENCE_FILE=$(call SIGNOFF_TIMING,$*))

VIEW_CHECK = python3 checks/view_check.py --top $(TOP) --layout-def $(FINAL_DIR)/$(TOP).def \
    --lyt $(KLAYOUT_LYT) --limits signoff/$(TOP).limits.toml --signoff $(SIGNOFF_REPORT) \
    --constraints $(VIEW_MODES:%=constraints/%.sdc) --macros $(VIEW_MACROS) \
    --model-tolerance $(MODEL_OPTIMISM_PS) $(MODEL_PESSIMISM_PS) --slack-tolerance $(SLACK_TOLERANCE_PS)

check-views: $(VIEW_CHECK_DIR)/block.tsv $(VIEW_KEYS:%=$(VIEW_CHECK_DIR)/ports_%.tsv) \
             $(VIEW_KEYS:%=$(VIEW_CHECK_DIR)/slack_%.tsv)
	$(VIEW_CHECK) --views $(VIEWS_DIR) --block $(VIEW_CHECK_DIR)/block.tsv \
	    --ports $(foreach key,$(VIEW_KEYS),$(key)=$(VIEW_CHECK_DIR)/ports_$(key).tsv) \
	    --slack $(foreach key,$(VIEW_KEYS),$(key)=$(VIEW_CHECK_DIR)/slack_$(key).tsv) \
	    | tee $(VIEW_CHECK_DIR)/report.txt

# A copy of the views with a stub pin moved 1 um along its edge in the LEF,
# the LEF's M3 cover of the core taken out and 50 ps taken from
# tpar_ready's setup in the slow functional model must fail on exactly
# those three.
VIEW_BAD := $(VIEW_CHECK_DIR)/bad

check-views-fails: $(VIEW_CHECK_DIR)/ports_func_SS.tsv $(VIEW_CHECK_DIR)/slack_func_SS.tsv
	python3 checks/make_bad_views.py $(VIEWS_DIR) $(VIEW_BAD)/views --top $(TOP) \
	    --pin stub_inner_valid --layer M3 --model func_SS --port tpar_ready
	LAYOUT_ODB=$(FINAL_ODB) VIEW_LEF=$(VIEW_BAD)/views/$(TOP).lef OUT_FILE=$(VIEW_BAD)/block.tsv \
	    $(call run_layout,$(VIEW_BAD)/block.log,checks/view_block.tcl) > /dev/null
	status=0; $(VIEW_CHECK) --views $(VIEW_BAD)/views --block $(VIEW_BAD)/block.tsv \
	    --ports func_SS=$(VIEW_CHECK_DIR)/ports_func_SS.tsv --slack func_SS=$(VIEW_CHECK_DIR)/slack_func_SS.tsv \
	    > $(VIEW_BAD)/report.txt || status=$$?; \
	grep -E 'FAIL|fault' $(VIEW_BAD)/report.txt; \
	test $$status -eq 1 && \
	test "$$(sed -n 's/  *FAIL  .*//p' $(VIEW_BAD)/report.txt | xargs)" = "signal pins obstructions model func SS" && \
	grep -q '^    fault: stub_inner_valid: LEF' $(VIEW_BAD)/report.txt && \
	grep -q '^    fault: M3: .* of the core is open' $(VIEW_BAD)/report.txt && \
	grep -q '^    fault: tpar_ready setup: model' $(VIEW_BAD)/report.txt
	@echo "check-views-fails: the moved pin, the open M3 and the short setup were found"

# ===========================================================================
# Clock insertion of the timing models
# ===========================================================================

LATENCY_DIR     := $(VIEW_CHECK_DIR)/latency
LATENCY_BAD     := $(LATENCY_DIR)/bad
LATENCY_SIGNOFF := $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))

# view_latency VIEWS SIGNOFF_FOLDER
view_latency = python3 checks/view_latency.py --top $(TOP) --views $(1) --signoff $(2) \
    --mode $(firstword $(VIEW_MODES)) --other-modes $(wordlist 2,$(words $(VIEW_MODES)),$(VIEW_MODES))

.PHONY: check-view-latency check-view-latency-fails

# The views and sign-off's folder are read as they stand, as in check-views.
check-view-latency:
	@mkdir -p $(LATENCY_DIR)
	$(call view_latency,$(VIEWS_DIR),$(LATENCY_SIGNOFF)) | tee $(LATENCY_DIR)/report.txt

# A copy of the views whose fast functional model has lost the type line of
# clk_core's max_clock_tree_path, one whose typical models are the slow
# ones, and a copy of sign-off's folder whose fast timing is cut short must
# each fail, the first and last as unread.
check-view-latency-fails:
	@rm -rf $(LATENCY_BAD)
	@mkdir -p $(LATENCY_BAD)/dropped $(LATENCY_BAD)/slow
	cp $(VIEWS_DIR)/$(TOP)_*_*.lib $(LATENCY_BAD)/dropped/
	sed -i '/pin("clk_core")/,/pin("clk_fabric")/{/timing_type : max_clock_tree_path;/d}' \
	    $(LATENCY_BAD)/dropped/$(TOP)_func_FF.lib
	test $$(diff $(VIEWS_DIR)/$(TOP)_func_FF.lib $(LATENCY_BAD)/dropped/$(TOP)_func_FF.lib | grep -c '^<') -eq 1
	cp $(VIEWS_DIR)/$(TOP)_*_*.lib $(LATENCY_BAD)/slow/
	for mode in $(VIEW_MODES); do cp $(VIEWS_DIR)/$(TOP)_$${mode}_SS.lib $(LATENCY_BAD)/slow/$(TOP)_$${mode}_TT.lib; done
	for corner in $(VIEW_CORNERS); do mkdir -p $(LATENCY_BAD)/cut/timing/func/$$corner; done
	ln -s $(abspath $(SIGNOFF_REPORT)) $(LATENCY_BAD)/cut/report.json
	for corner in SS TT; do \
	    ln -s $(abspath $(LATENCY_SIGNOFF))/timing/func/$$corner/sta.tsv $(LATENCY_BAD)/cut/timing/func/$$corner/; \
	done
	sed '$$d' $(LATENCY_SIGNOFF)/timing/func/FF/sta.tsv > $(LATENCY_BAD)/cut/timing/func/FF/sta.tsv
	for copy in dropped:$(LATENCY_BAD)/dropped:$(LATENCY_SIGNOFF) slow:$(LATENCY_BAD)/slow:$(LATENCY_SIGNOFF) \
	            cut:$(VIEWS_DIR):$(LATENCY_BAD)/cut; do \
	    IFS=: read name views signoff <<< "$$copy"; \
	    status=0; $(call view_latency,$$views,$$signoff) > $(LATENCY_BAD)/$$name.txt || status=$$?; \
	    grep -E 'fault|cannot run|FAIL' $(LATENCY_BAD)/$$name.txt; \
	    test $$status -eq 1 || exit 1; \
	done
	grep -q '^view latency: cannot run: .*/$(TOP)_func_FF\.lib: clk_core has no max_clock_tree_path$$' \
	    $(LATENCY_BAD)/dropped.txt
	grep -q '^    fault: clk_core min_clock_tree_path: SS .* ps, not falling from SS to FF$$' $(LATENCY_BAD)/slow.txt
	grep -q '^    fault: clk_core max_clock_tree_path: SS .* ps, not falling from SS to FF$$' $(LATENCY_BAD)/slow.txt
	grep -q '^view latency: cannot run: .*/FF/sta\.tsv is cut short$$' $(LATENCY_BAD)/cut.txt
	@echo "check-view-latency-fails: the model without max_clock_tree_path, the slow models at TT and the cut timing were found"
