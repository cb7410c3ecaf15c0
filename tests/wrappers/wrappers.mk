# ---------------------------------------------------------------------------
# wrappers.mk  Comparison of the ASIC and FPGA wrapper builds
# ---------------------------------------------------------------------------

ifndef WRAPPERS_BUILD
WRAPPERS_BUILD := build/mem/wrappers

.PHONY: test-wrappers test-wrappers-planted

# Clean run, then the planted faults that must be caught
test-wrappers: test-wrappers-planted
	tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/clean

# A wrong check column must fail the self-check, and a read mux taken from the
# live read address must fail the comparison of the two builds.
test-wrappers-planted:
	mkdir -p $(WRAPPERS_BUILD)/planted
	sed '/assign check\[0\]/s/ ^ data\[26\]//' rtl/common/secded_encode.v > $(WRAPPERS_BUILD)/planted/secded_encode.v
	! cmp -s rtl/common/secded_encode.v $(WRAPPERS_BUILD)/planted/secded_encode.v
	sed 's/{PADDED{read_row_hot\[select_row\]}}/{PADDED{read_row_hot_next[select_row]}}/' rtl/fpga/sram_macro_1r1w.v > $(WRAPPERS_BUILD)/planted/sram_macro_1r1w.v
	! cmp -s rtl/fpga/sram_macro_1r1w.v $(WRAPPERS_BUILD)/planted/sram_macro_1r1w.v
	if tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/column $(WRAPPERS_BUILD)/planted/secded_encode.v; then \
	    echo "wrappers: planted check column not caught"; exit 1; \
	else echo "wrappers: planted check column caught"; fi
	if tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/mux rtl/common/secded_encode.v $(WRAPPERS_BUILD)/planted/sram_macro_1r1w.v; then \
	    echo "wrappers: planted read mux not caught"; exit 1; \
	else echo "wrappers: planted read mux caught"; fi

endif
