# ---------------------------------------------------------------------------
# decap_ecc.mk  Decap drain with injected slot memory bit errors
# ---------------------------------------------------------------------------

DECAP_ECC_BUILD := build/decap_ecc
DECAP_ECC_CASES := smoke lossy_short payload_512 window15_reorder14_straddle rollback_mid_word
DECAP_ECC_BENCH := tests/subsystem/tb_subsystem.v tests/subsystem/tb_subsystem.cpp

# $(1) build folder, $(2) folders searched ahead of rtl/core, $(3) defines
define decap_ecc_build
	rm -rf $(1)/obj $(1)/tb_subsystem
	mkdir -p $(1)
	verilator --cc --exe --build -j 2 --top-module tb_subsystem -Wno-fatal -Wno-lint -Wno-style \
	    -O3 -CFLAGS -O2 $(3) -Mdir $(1)/obj -o ../tb_subsystem \
	    $(foreach folder,$(2),-y $(folder)) -y rtl/core -y rtl/common -y rtl/asic \
	    $(DECAP_ECC_BENCH) > $(1)/build.log 2>&1 \
	    || { grep -E '%Error' $(1)/build.log | head -20; echo "decap-ecc: build in $(1) failed"; exit 1; }
endef

.PHONY: test-decap-ecc

# Each pattern of flips must leave every case passing, with each stalled
# word counted once. Pattern 0 is bit 20 at addresses of 5 modulo 8, pattern
# 1 a rotating data bit in every word, pattern 2 a check bit in every word.
# The ecc set then flips two bits of one stored length field per run. The
# planted drain parses the word before correction without the stall, and
# must fail smoke and uncorrectable_length_0.
DECAP_ECC_PATTERNS := 0 1 2
DECAP_ECC_NEED     := stalls stalls,versions,lengths,ends stalls

test-decap-ecc:
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/clean,,-DDECAP_ECC_INJECT)
	set -- $(DECAP_ECC_NEED); for pattern in $(DECAP_ECC_PATTERNS); do \
	    rm -rf $(DECAP_ECC_BUILD)/clean/pattern$$pattern; \
	    for name in $(DECAP_ECC_CASES); do \
	        python3 tests/subsystem/run_cases.py short $(DECAP_ECC_BUILD)/clean/tb_subsystem \
	            --build $(DECAP_ECC_BUILD)/clean/pattern$$pattern --only $$name \
	            --plusarg +decap_ecc_pattern=$$pattern || exit 1; \
	    done; \
	    python3 tests/subsystem/check_decap_ecc.py $(DECAP_ECC_BUILD)/clean/pattern$$pattern --need $$1 || exit 1; \
	    shift; \
	done
	python3 tests/subsystem/run_cases.py ecc $(DECAP_ECC_BUILD)/clean/tb_subsystem \
	    --build $(DECAP_ECC_BUILD)/clean/uncorrectable --jobs 2
	rm -rf $(DECAP_ECC_BUILD)/planted/rtl
	mkdir -p $(DECAP_ECC_BUILD)/planted/rtl
	sed 's/&& !fixed_valid && read_flagged;/\&\& 1'"'"'b0;/' rtl/core/decap_drain.v \
	    > $(DECAP_ECC_BUILD)/planted/rtl/decap_drain.v
	! cmp -s rtl/core/decap_drain.v $(DECAP_ECC_BUILD)/planted/rtl/decap_drain.v
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/planted,$(DECAP_ECC_BUILD)/planted/rtl,-DDECAP_ECC_INJECT)
	if python3 tests/subsystem/run_cases.py short $(DECAP_ECC_BUILD)/planted/tb_subsystem \
	       --build $(DECAP_ECC_BUILD)/planted/runs --only smoke; then \
	    echo "decap-ecc: FAIL, planted uncorrected parse not caught"; exit 1; \
	else echo "decap-ecc: planted uncorrected parse caught"; fi
	if python3 tests/subsystem/run_cases.py ecc $(DECAP_ECC_BUILD)/planted/tb_subsystem \
	       --build $(DECAP_ECC_BUILD)/planted/runs --only uncorrectable_length_0; then \
	    echo "decap-ecc: FAIL, planted parse of an uncorrectable word not caught"; exit 1; \
	else echo "decap-ecc: planted parse of an uncorrectable word caught"; fi
	@echo "decap-ecc: PASS"

# ---------------------------------------------------------------------------
# Drain probes: unwritten slot words and drain entries
# ---------------------------------------------------------------------------

PROBES_BUILD := build/drain_probes
PROBES_CASES := smoke lossy_short payload_512 payload_end_aligned window15_reorder14_straddle \
                rollback_mid_word

$(PROBES_BUILD)/clean/tb_subsystem: $(DECAP_ECC_BENCH) $(wildcard rtl/core/*.v rtl/common/*.v rtl/asic/*.v)
	$(call decap_ecc_build,$(PROBES_BUILD)/clean,,-DSLOT_FILL -DDRAIN_ENTRY)

# Every slot word starts with a data-bit error (fill 1) or an uncorrectable
# error (fill 3), which no payload write leaves behind, and every successor
# pointer names slot 15, which the cases seldom fill. The cases must pass
# with no stall and no count. The planted drain also checks the syndrome
# outside its run mode and must fail.
UNWRITTEN_FILLS := 000000000000000001 000000000000000003

.PHONY: test-decap-unwritten test-drain-entry

test-decap-unwritten: $(PROBES_BUILD)/clean/tb_subsystem
	for fill in $(UNWRITTEN_FILLS); do \
	    rm -rf $(PROBES_BUILD)/clean/fill$$fill; \
	    for name in $(PROBES_CASES); do \
	        python3 tests/subsystem/run_cases.py short $(PROBES_BUILD)/clean/tb_subsystem \
	            --build $(PROBES_BUILD)/clean/fill$$fill --only $$name \
	            --plusarg +slot_fill=$$fill --plusarg +slot_next=15 || exit 1; \
	    done; \
	    python3 tests/subsystem/check_slot_fill.py $(PROBES_BUILD)/clean/fill$$fill || exit 1; \
	done
	rm -rf $(PROBES_BUILD)/planted/rtl $(PROBES_BUILD)/planted/runs
	mkdir -p $(PROBES_BUILD)/planted/rtl
	sed 's/wire        fix_needed = (mode == MODE_RUN) && !fixed_valid && read_flagged;/wire        fix_needed = !fixed_valid \&\& read_flagged;/' \
	    rtl/core/decap_drain.v > $(PROBES_BUILD)/planted/rtl/decap_drain.v
	! cmp -s rtl/core/decap_drain.v $(PROBES_BUILD)/planted/rtl/decap_drain.v
	$(call decap_ecc_build,$(PROBES_BUILD)/planted,$(PROBES_BUILD)/planted/rtl,-DSLOT_FILL)
	if python3 tests/subsystem/run_cases.py short $(PROBES_BUILD)/planted/tb_subsystem \
	       --build $(PROBES_BUILD)/planted/runs --only payload_end_aligned \
	       --plusarg +slot_fill=000000000000000003 --plusarg +slot_next=15 \
	   && python3 tests/subsystem/check_slot_fill.py $(PROBES_BUILD)/planted/runs; then \
	    echo "decap-unwritten: FAIL, planted check outside the run mode not caught"; exit 1; \
	else echo "decap-unwritten: planted check outside the run mode caught"; fi
	@echo "decap-unwritten: PASS"

# No start or first word may come before its least count, and some must come
# at it. The same runs checked against counts one cycle longer must fail.
test-drain-entry: $(PROBES_BUILD)/clean/tb_subsystem
	rm -rf $(PROBES_BUILD)/clean/entry
	for name in $(PROBES_CASES); do \
	    python3 tests/subsystem/run_cases.py short $(PROBES_BUILD)/clean/tb_subsystem \
	        --build $(PROBES_BUILD)/clean/entry --only $$name || exit 1; \
	done
	python3 tests/subsystem/check_drain_entry.py $(PROBES_BUILD)/clean/entry
	if python3 tests/subsystem/check_drain_entry.py $(PROBES_BUILD)/clean/entry --skew 1; then \
	    echo "drain-entry: FAIL, counts one cycle longer not caught"; exit 1; \
	else echo "drain-entry: counts one cycle longer caught"; fi
	@echo "drain-entry: PASS"

# Both probe checks share one bench build, so CI runs them as one step
.PHONY: test-decap-probes
test-decap-probes: test-drain-entry test-decap-unwritten
