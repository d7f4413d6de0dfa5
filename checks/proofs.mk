# ===========================================================================
# proofs.mk : formal proofs of exceptions and unreachable states
# ===========================================================================

PROOF_DIR     := $(BUILD)/proofs
# The lane-cut proof took 117 s alone and 252 s beside the release run's
# other checks once the clock gates were modelled.
PROOF_TIMEOUT ?= 600

.PHONY: check-readback-proof check-readback-proof-fails check-lane-cut-proof \
        check-tag-hold-proof check-tag-hold-proof-fails

# run_sby SOURCE_DIR LOG ARGUMENTS
# The paths in a .sby file's [files] start from its own folder, so SymbiYosys
# runs there. Yosys's abc can hang where TMPDIR is long, so it gets /tmp.
run_sby = ( cd $(1)/checks/proofs && TMPDIR=/tmp timeout -k 10 $(PROOF_TIMEOUT) sby -f $(3) ) > $(2) 2>&1

# sby_summary LOG
sby_summary = grep -E '\] (summary: |DONE )' $(1) | sed 's/^SBY [0-9:]* //' || true

# ===========================================================================
# Bin table read-back
# ===========================================================================

READBACK_PROOF := $(abspath $(PROOF_DIR))/readback_multicycle
READBACK_BAD   := $(abspath $(PROOF_DIR))/readback_bad

# Both tasks must pass: the proof, and the covers that show its conditions
# are reached.
check-readback-proof:
	@mkdir -p $(PROOF_DIR)
	start=$$SECONDS; status=0; \
	$(call run_sby,$(CURDIR),$(READBACK_PROOF).log,--prefix $(READBACK_PROOF) readback_multicycle.sby) \
	    || status=$$?; \
	$(call sby_summary,$(READBACK_PROOF).log); \
	echo "check-readback-proof: sby exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0
	grep -q '^PASS 0 ' $(READBACK_PROOF)_prove/status
	grep -q '^PASS 0 ' $(READBACK_PROOF)_cover/status

# A copy of the register file whose response takes the capture one cycle
# early must fail the proof with a counterexample.
check-readback-proof-fails:
	@rm -rf $(READBACK_BAD)
	@mkdir -p $(READBACK_BAD)/rtl $(READBACK_BAD)/checks/proofs
	cp $(RTL_FILES) $(READBACK_BAD)/rtl/
	cp checks/proofs/readback_multicycle.sby checks/proofs/readback_multicycle.sv $(READBACK_BAD)/checks/proofs/
	sed -i -e 's/^\( *response_valid *<= .*| \)table_read_settled;/\1table_read_captured;/' \
	    -e 's/^\( *end else if (\)table_read_settled\() begin\)/\1table_read_captured\2/' \
	    $(READBACK_BAD)/rtl/reg_file.v
	test $$(diff rtl/reg_file.v $(READBACK_BAD)/rtl/reg_file.v | grep -c '^<') -eq 2
	test $$(diff rtl/reg_file.v $(READBACK_BAD)/rtl/reg_file.v | grep -c '^>.*table_read_captured') -eq 2
	start=$$SECONDS; status=0; \
	$(call run_sby,$(READBACK_BAD),$(READBACK_BAD)/sby.log,-d $(READBACK_BAD)/run readback_multicycle.sby prove) \
	    || status=$$?; \
	$(call sby_summary,$(READBACK_BAD)/sby.log); \
	echo "check-readback-proof-fails: sby exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 2
	grep -q '^FAIL 2 ' $(READBACK_BAD)/run/status
	grep -q 'summary: *failed assertion readback_multicycle\.two_cycle_response ' $(READBACK_BAD)/sby.log
	test -s $(READBACK_BAD)/run/engine_0/trace.vcd
	@echo "check-readback-proof-fails: the early response failed the proof, with a counterexample"

# ===========================================================================
# Lane 3 truncation half
# ===========================================================================

LANE_CUT_PROOF := $(abspath $(PROOF_DIR))/lane_cut_half

# The proof that lane 3 never uses the second queued stub's half where it
# differs from the first's, and the covers of its bookkeeping
check-lane-cut-proof:
	@mkdir -p $(PROOF_DIR)
	start=$$SECONDS; status=0; \
	$(call run_sby,$(CURDIR),$(LANE_CUT_PROOF).log,--prefix $(LANE_CUT_PROOF) lane_cut_half.sby) \
	    || status=$$?; \
	$(call sby_summary,$(LANE_CUT_PROOF).log); \
	echo "check-lane-cut-proof: sby exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0
	grep -q '^PASS 0 ' $(LANE_CUT_PROOF)_prove/status
	grep -q '^PASS 0 ' $(LANE_CUT_PROOF)_cover/status

# ===========================================================================
# Tag hold reset value
# ===========================================================================

TAG_HOLD_PROOF := $(abspath $(PROOF_DIR))/tag_hold_reset
TAG_HOLD_BAD   := $(abspath $(PROOF_DIR))/tag_hold_reset_bad

# Reset values of the copy's tag hold counters: bit 0 from reset_hold, the
# case in question, and bit 2, which still holds a tag when the earliest
# window can open
TAG_HOLD_ONE  := {2'd0, reset_hold[tag]}
TAG_HOLD_FOUR := {reset_hold[tag], 2'd0}

# tag_hold_copy FOLDER RESET_VALUE
# The proof folder holds the units and a copy of the event sequencer whose
# tag hold counters reset to RESET_VALUE, with reset_hold as a new input.
define tag_hold_copy
	@rm -rf $(1)
	@mkdir -p $(1)/rtl $(1)/checks/proofs
	cp rtl/stream_writer.v rtl/stub_writer.v rtl/event_sequencer.v rtl/clock_gate.v $(1)/rtl/
	cp checks/proofs/tag_hold_reset.sby checks/proofs/tag_hold_reset.sv $(1)/checks/proofs/
	sed -e 's/^module event_sequencer #(/module event_sequencer_reset_hold #(/' \
	    -e 's/^\( *\)input\( *\)run,$$/&\n\1input      [7:0]         reset_hold,/' \
	    -e "s/^\( *tag_hold\[tag\] <= \)3'd0;/\1$(2);/" \
	    rtl/event_sequencer.v > $(1)/checks/proofs/event_sequencer_reset_hold.v
	test $$(diff rtl/event_sequencer.v $(1)/checks/proofs/event_sequencer_reset_hold.v | grep -c '^>') -eq 3
endef

# The copy whose counters reset to 1 must give the same outputs as the RTL
# in every cycle, by induction and by seven cycles of outputs alone, and
# the covers must be reached.
check-tag-hold-proof:
	$(call tag_hold_copy,$(TAG_HOLD_PROOF),$(TAG_HOLD_ONE))
	start=$$SECONDS; status=0; \
	$(call run_sby,$(TAG_HOLD_PROOF),$(TAG_HOLD_PROOF)/sby.log,--prefix $(TAG_HOLD_PROOF)/run tag_hold_reset.sby) \
	    || status=$$?; \
	$(call sby_summary,$(TAG_HOLD_PROOF)/sby.log); \
	echo "check-tag-hold-proof: sby exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0
	grep -q '^PASS 0 ' $(TAG_HOLD_PROOF)/run_prove/status
	grep -q '^PASS 0 ' $(TAG_HOLD_PROOF)/run_outputs/status
	grep -q '^PASS 0 ' $(TAG_HOLD_PROOF)/run_cover/status

# A copy whose counters reset to 4 holds a tag into the fourth cycle after
# the reset, when a window can first open, and its outputs must differ
# from the RTL's in a counterexample.
check-tag-hold-proof-fails:
	$(call tag_hold_copy,$(TAG_HOLD_BAD),$(TAG_HOLD_FOUR))
	start=$$SECONDS; status=0; \
	$(call run_sby,$(TAG_HOLD_BAD),$(TAG_HOLD_BAD)/sby.log,-d $(TAG_HOLD_BAD)/run tag_hold_reset.sby outputs) \
	    || status=$$?; \
	$(call sby_summary,$(TAG_HOLD_BAD)/sby.log); \
	echo "check-tag-hold-proof-fails: sby exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 2
	grep -q '^FAIL 2 ' $(TAG_HOLD_BAD)/run/status
	grep -q 'summary: *failed assertion tag_hold_reset\.outputs_agree ' $(TAG_HOLD_BAD)/sby.log
	test -s $(TAG_HOLD_BAD)/run/engine_0/trace.vcd
	@echo "check-tag-hold-proof-fails: the counters reset to 4 changed the outputs, with a counterexample"
