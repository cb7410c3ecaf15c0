# ---------------------------------------------------------------------------
# wrappers.mk  Comparison of the ASIC and FPGA wrapper builds
# ---------------------------------------------------------------------------

ifndef WRAPPERS_BUILD
WRAPPERS_BUILD := build/mem/wrappers

.PHONY: test-wrappers test-wrappers-planted

# Clean run, then the planted faults that must be caught
test-wrappers: test-wrappers-planted
	tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/clean
	WRAPPER_SHAPE=shared tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/shared

# A wrong check column must fail the self-check, a read mux taken from the
# live read address must fail the comparison of the two builds, and so must
# the 1024x18 rows of a shared-row memory written by the wrong row select.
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
	sed 's/assign write_row_hot\[row\]     = (write_unit >> 1) == row;/assign write_row_hot[row]     = (write_unit >> 2) == row;/' \
	    rtl/fpga/sram_macro_1r1w.v > $(WRAPPERS_BUILD)/planted/sram_macro_middle.v
	! cmp -s rtl/fpga/sram_macro_1r1w.v $(WRAPPERS_BUILD)/planted/sram_macro_middle.v
	if WRAPPER_SHAPE=shared tests/wrappers/run_wrappers.sh $(WRAPPERS_BUILD)/middle rtl/common/secded_encode.v \
	    $(WRAPPERS_BUILD)/planted/sram_macro_middle.v; then \
	    echo "wrappers: planted 1024x18 row select not caught"; exit 1; \
	else echo "wrappers: planted 1024x18 row select caught"; fi

endif
