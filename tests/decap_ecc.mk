# ---------------------------------------------------------------------------
# decap_ecc.mk  Decap drain with injected slot memory bit errors
# ---------------------------------------------------------------------------

DECAP_ECC_BUILD := build/decap_ecc
DECAP_ECC_CASES := smoke lossy_short payload_512 window15_reorder14_straddle rollback_mid_word
DECAP_ECC_BENCH := tests/subsystem/tb_subsystem.v tests/subsystem/tb_subsystem.cpp

# $(1) build folder, $(2) folders searched ahead of rtl/core
define decap_ecc_build
	rm -rf $(1)/obj $(1)/tb_subsystem
	mkdir -p $(1)
	verilator --cc --exe --build -j 2 --top-module tb_subsystem -Wno-fatal -Wno-lint -Wno-style \
	    -O3 -CFLAGS -O2 -DDECAP_ECC_INJECT -Mdir $(1)/obj -o ../tb_subsystem \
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
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/clean,)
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
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/planted,$(DECAP_ECC_BUILD)/planted/rtl)
	if python3 tests/subsystem/run_cases.py short $(DECAP_ECC_BUILD)/planted/tb_subsystem \
	       --build $(DECAP_ECC_BUILD)/planted/runs --only smoke; then \
	    echo "decap-ecc: FAIL, planted uncorrected parse not caught"; exit 1; \
	else echo "decap-ecc: planted uncorrected parse caught"; fi
	if python3 tests/subsystem/run_cases.py ecc $(DECAP_ECC_BUILD)/planted/tb_subsystem \
	       --build $(DECAP_ECC_BUILD)/planted/runs --only uncorrectable_length_0; then \
	    echo "decap-ecc: FAIL, planted parse of an uncorrectable word not caught"; exit 1; \
	else echo "decap-ecc: planted parse of an uncorrectable word caught"; fi
	@echo "decap-ecc: PASS"
