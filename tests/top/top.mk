# ---------------------------------------------------------------------------
# top.mk  Top-level testbench of shoal_top in Verilator
# ---------------------------------------------------------------------------

TOP_BUILD := build/tb
TOP_BENCH := tests/top/tb_top.v tests/top/tb_rgmii_source.v tests/top/tb_rgmii_sink.v \
             tests/top/tb_usb_host.v tests/top/tb_reset_watch.v sim/sdram_model.v
TOP_JOBS  ?= 6

# Bring-up stubs are never used here, so a missing unit fails the build
TOP_STUBS ?= $(TOP_BUILD)/no_stubs
TOP_RTL    = $(shell python3 flow/sources.py --sim --stubs $(TOP_STUBS) 2>/dev/null)

# The design's own lint runs elsewhere, so only errors stop this build
TOP_VERILATOR = verilator --binary --timing -j $(TOP_JOBS) --top-module tb_top \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Itests/top -O2 -CFLAGS -O1

.PHONY: top-bench test-top-short test-top-line-rate test-top-lossy test-top-lossy-short \
        test-top-trace-long test-top-idle-close test-top-outer-release \
        coverage-top

top-bench:
	mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) -Mdir $(TOP_BUILD)/obj -o tb_top $(TOP_BENCH) $(TOP_RTL) \
	    > $(TOP_BUILD)/build.log 2>&1 \
	    || { grep -E '%Error' $(TOP_BUILD)/build.log | head -20; exit 1; }

test-top-short: top-bench
	python3 tests/top/run_top.py short --simulator $(TOP_BUILD)/obj/tb_top --build $(TOP_BUILD)/short \
	    --jobs $(TOP_JOBS)

test-top-idle-close: top-bench
	python3 tests/top/run_top.py idle-close --simulator $(TOP_BUILD)/obj/tb_top \
	    --build $(TOP_BUILD)/idle_close

test-top-line-rate: top-bench
	python3 tests/top/run_top.py line-rate --simulator $(TOP_BUILD)/obj/tb_top --build $(TOP_BUILD)/line_rate

test-top-lossy: top-bench
	python3 tests/top/run_top.py lossy --simulator $(TOP_BUILD)/obj/tb_top --build $(TOP_BUILD)/lossy

test-top-lossy-short: top-bench
	python3 tests/top/run_top.py lossy-short --simulator $(TOP_BUILD)/obj/tb_top \
	    --build $(TOP_BUILD)/lossy_short

test-top-trace-long: top-bench
	python3 tests/top/run_top.py trace-long --simulator $(TOP_BUILD)/obj/tb_top \
	    --build $(TOP_BUILD)/trace_long

# Outer port 4 at line rate across a core reset, checked by the run checker
# and against the overflow drops and PAUSE frames of the phase. The same
# captures checked against one more overflow drop must fail.
test-top-outer-release: top-bench
	python3 tests/top/outer_release.py --simulator $(TOP_BUILD)/obj/tb_top --build $(TOP_BUILD)/outer_release
	if python3 tests/top/outer_release.py --simulator $(TOP_BUILD)/obj/tb_top \
	       --build $(TOP_BUILD)/outer_release --check-only --skew 1; then \
	    echo "outer release: one drop more not caught"; exit 1; \
	else echo "outer release: one drop more caught"; fi

# Line coverage of the RTL over the short cases
coverage-top:
	rm -rf $(TOP_BUILD)/coverage
	mkdir -p $(TOP_BUILD)/coverage
	$(TOP_VERILATOR) --coverage-line -Mdir $(TOP_BUILD)/coverage/obj -o tb_top \
	    $(TOP_BENCH) $(TOP_RTL) > $(TOP_BUILD)/coverage/build.log 2>&1 \
	    || { grep -E '%Error' $(TOP_BUILD)/coverage/build.log | head -20; exit 1; }
	-python3 tests/top/run_top.py short --simulator $(TOP_BUILD)/coverage/obj/tb_top \
	    --build $(TOP_BUILD)/coverage/run --jobs $(TOP_JOBS)
	python3 tests/release/coverage_report.py $(TOP_BUILD)/coverage/run \
	    --output $(TOP_BUILD)/coverage/report \
	    --compiled $(TOP_BUILD)/coverage/obj/Vtb_top__ver.d
