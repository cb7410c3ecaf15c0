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

.PHONY: test-decap-ecc test-secded-correct

DECAP_ECC_UNIT    := $(DECAP_ECC_BUILD)/unit
DECAP_ECC_DECODER := rtl/common/secded_encode.v rtl/common/secded_decode.v

# The loop decoder must agree with the full decoder on every single flip and
# on a double flip per bit. The planted copy compares each bit with the
# column of its neighbour, and must fail.
test-secded-correct:
	mkdir -p $(DECAP_ECC_UNIT)
	iverilog -g2005 -s tb_secded_correct -o $(DECAP_ECC_UNIT)/clean.vvp \
	    tests/unit/secded_correct/tb_secded_correct.v rtl/common/secded_correct.v $(DECAP_ECC_DECODER)
	vvp -n $(DECAP_ECC_UNIT)/clean.vvp > $(DECAP_ECC_UNIT)/clean.log
	grep '^PASS tb_secded_correct' $(DECAP_ECC_UNIT)/clean.log
	sed 's/(syndrome == COLUMNS\[8\*index +: 8\])/(syndrome == COLUMNS[8*(index ^ 1) +: 8])/' \
	    rtl/common/secded_correct.v > $(DECAP_ECC_UNIT)/planted.v
	! cmp -s rtl/common/secded_correct.v $(DECAP_ECC_UNIT)/planted.v
	iverilog -g2005 -s tb_secded_correct -o $(DECAP_ECC_UNIT)/planted.vvp \
	    tests/unit/secded_correct/tb_secded_correct.v $(DECAP_ECC_UNIT)/planted.v $(DECAP_ECC_DECODER)
	vvp -n $(DECAP_ECC_UNIT)/planted.vvp > $(DECAP_ECC_UNIT)/planted.log
	if grep -q '^FAIL tb_secded_correct' $(DECAP_ECC_UNIT)/planted.log; then \
	    echo "secded-correct: planted column swap caught"; \
	else echo "secded-correct: FAIL, planted column swap not caught"; exit 1; fi

# A corrected word must leave every case passing. The planted drain parses
# the word before correction, and must fail.
test-decap-ecc: test-secded-correct
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/clean,)
	for name in $(DECAP_ECC_CASES); do \
	    python3 tests/subsystem/run_cases.py short $(DECAP_ECC_BUILD)/clean/tb_subsystem \
	        --build $(DECAP_ECC_BUILD)/clean/runs --only $$name || exit 1; \
	done
	rm -rf $(DECAP_ECC_BUILD)/planted/rtl
	mkdir -p $(DECAP_ECC_BUILD)/planted/rtl
	sed 's/wire \[63:0\] word_data = loop_word;/wire [63:0] word_data = read_raw[63:0];/' rtl/core/decap_drain.v \
	    > $(DECAP_ECC_BUILD)/planted/rtl/decap_drain.v
	! cmp -s rtl/core/decap_drain.v $(DECAP_ECC_BUILD)/planted/rtl/decap_drain.v
	$(call decap_ecc_build,$(DECAP_ECC_BUILD)/planted,$(DECAP_ECC_BUILD)/planted/rtl)
	if python3 tests/subsystem/run_cases.py short $(DECAP_ECC_BUILD)/planted/tb_subsystem \
	       --build $(DECAP_ECC_BUILD)/planted/runs --only smoke; then \
	    echo "decap-ecc: FAIL, planted uncorrected parse not caught"; exit 1; \
	else echo "decap-ecc: planted uncorrected parse caught"; fi
	@echo "decap-ecc: PASS"
