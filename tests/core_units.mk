# ---------------------------------------------------------------------------
# core_units.mk  SA context, classifier, drain and drop counter benches
# ---------------------------------------------------------------------------

UNITS_BUILD := build/mem/units

.PHONY: test-sa-context test-inner-classifier test-decap-drain test-drop-counters test-quiesce-mark test-core-units

test-core-units: test-sa-context test-inner-classifier test-decap-drain test-drop-counters test-quiesce-mark

# Both builds, then a planted fault that must be caught: the SA context
# without its forwarding from the write stage, and the classifier without
# the extra word for a packet that ends in the first two bytes of a word.
test-sa-context:
	tests/unit/run_unit.sh tb_sa_context tests/unit/sa_context/tb_sa_context.v $(UNITS_BUILD)/sa_asic asic rtl/core/sa_context.v
	tests/unit/run_unit.sh tb_sa_context tests/unit/sa_context/tb_sa_context.v $(UNITS_BUILD)/sa_fpga fpga rtl/core/sa_context.v
	mkdir -p $(UNITS_BUILD)/planted
	sed 's/compute_chained  <= compute_valid && (compute_address == decode_address);/compute_chained  <= 1'"'"'b0;/' \
	    rtl/core/sa_context.v > $(UNITS_BUILD)/planted/sa_context.v
	! cmp -s rtl/core/sa_context.v $(UNITS_BUILD)/planted/sa_context.v
	if tests/unit/run_unit.sh tb_sa_context tests/unit/sa_context/tb_sa_context.v $(UNITS_BUILD)/sa_planted asic \
	    $(UNITS_BUILD)/planted/sa_context.v; then echo "sa_context: planted fault not caught"; exit 1; \
	else echo "sa_context: planted fault caught"; fi

test-inner-classifier:
	tests/unit/run_unit.sh tb_inner_classifier tests/unit/inner_classifier/tb_inner_classifier.v $(UNITS_BUILD)/classifier_asic asic rtl/core/inner_classifier.v
	tests/unit/run_unit.sh tb_inner_classifier tests/unit/inner_classifier/tb_inner_classifier.v $(UNITS_BUILD)/classifier_fpga fpga rtl/core/inner_classifier.v
	mkdir -p $(UNITS_BUILD)/planted
	sed 's/wire         tail_case     = !final_word/wire         tail_case     = 1'"'"'b0 \&\& !final_word/' \
	    rtl/core/inner_classifier.v > $(UNITS_BUILD)/planted/inner_classifier.v
	! cmp -s rtl/core/inner_classifier.v $(UNITS_BUILD)/planted/inner_classifier.v
	if tests/unit/run_unit.sh tb_inner_classifier tests/unit/inner_classifier/tb_inner_classifier.v $(UNITS_BUILD)/classifier_planted asic \
	    $(UNITS_BUILD)/planted/inner_classifier.v; then echo "inner_classifier: planted fault not caught"; exit 1; \
	else echo "inner_classifier: planted fault caught"; fi

# Both builds, then two planted copies that must fail: the bench expecting
# one cycle more for every entry, and the drain checking the syndrome outside
# its run mode, which stalls on the unwritten word read after a stop.
test-decap-drain:
	tests/unit/run_unit.sh tb_decap_drain tests/unit/decap_drain/tb_decap_drain.v $(UNITS_BUILD)/drain_asic asic rtl/core/decap_drain.v
	tests/unit/run_unit.sh tb_decap_drain tests/unit/decap_drain/tb_decap_drain.v $(UNITS_BUILD)/drain_fpga fpga rtl/core/decap_drain.v
	mkdir -p $(UNITS_BUILD)/planted
	sed 's/localparam SKEW = 0;/localparam SKEW = 1;/' \
	    tests/unit/decap_drain/tb_decap_drain.v > $(UNITS_BUILD)/planted/tb_decap_drain.v
	! cmp -s tests/unit/decap_drain/tb_decap_drain.v $(UNITS_BUILD)/planted/tb_decap_drain.v
	if tests/unit/run_unit.sh tb_decap_drain $(UNITS_BUILD)/planted/tb_decap_drain.v $(UNITS_BUILD)/drain_skew asic \
	    rtl/core/decap_drain.v; then echo "decap_drain: entry count off by one not caught"; exit 1; \
	else echo "decap_drain: entry count off by one caught"; fi
	sed 's/wire        fix_needed = (mode == MODE_RUN) && !fixed_valid && read_flagged;/wire        fix_needed = !fixed_valid \&\& read_flagged;/' \
	    rtl/core/decap_drain.v > $(UNITS_BUILD)/planted/decap_drain.v
	! cmp -s rtl/core/decap_drain.v $(UNITS_BUILD)/planted/decap_drain.v
	if tests/unit/run_unit.sh tb_decap_drain tests/unit/decap_drain/tb_decap_drain.v $(UNITS_BUILD)/drain_planted asic \
	    $(UNITS_BUILD)/planted/decap_drain.v; then echo "decap_drain: planted check outside the run mode not caught"; exit 1; \
	else echo "decap_drain: planted check outside the run mode caught"; fi

# Both builds against the bench's reference, their outputs compared cycle
# for cycle, with the listed misses of tests/known_misses.txt
test-drop-counters:
	tests/unit/drop_counters/run_drop_counters.sh $(UNITS_BUILD)/drop_counters

# Encap quiesce whose transmit-done count passes its mark while the
# requester waits, then a planted copy that completes on the equality alone
# and must never raise quiesce_done
QUIESCE_PLANTED := $(UNITS_BUILD)/quiesce_planted

test-quiesce-mark:
	mkdir -p $(UNITS_BUILD)
	sh tests/cases/quiesce_mark/run.sh $(CURDIR) $(UNITS_BUILD)/quiesce > $(UNITS_BUILD)/quiesce.log 2>&1 || true
	grep -q "^PASS: quiesce_done raised" $(UNITS_BUILD)/quiesce.log
	rm -rf $(QUIESCE_PLANTED) && mkdir -p $(QUIESCE_PLANTED)
	cp -r rtl $(QUIESCE_PLANTED)/rtl
	sed 's/(transmit_done_count == quiesce_mark || quiesce_reached) \&\&/(transmit_done_count == quiesce_mark) \&\&/' \
	    rtl/core/encap_lane.v > $(QUIESCE_PLANTED)/rtl/core/encap_lane.v
	! cmp -s rtl/core/encap_lane.v $(QUIESCE_PLANTED)/rtl/core/encap_lane.v
	sh tests/cases/quiesce_mark/run.sh $(QUIESCE_PLANTED) $(QUIESCE_PLANTED)/sim > $(UNITS_BUILD)/quiesce_planted.log 2>&1 || true
	grep -q "^FAIL: quiesce_done never raised" $(UNITS_BUILD)/quiesce_planted.log
	@echo "quiesce mark: passes, planted equality-only completion caught"
