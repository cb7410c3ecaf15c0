# ---------------------------------------------------------------------------
# release.mk  Four-state, netlist, coverage and I/O budget checks
# ---------------------------------------------------------------------------

RELEASE       := build/release
RELEASE_CASES := tests/cases/release
RELEASE_CHECKS = four-state netlist-smoke-subsystem netlist-smoke-top coverage units-compare io-budget

# Simulations run side by side by the coverage check
COVERAGE_JOBS ?= 2

.PHONY: release-checks four-state netlist-smoke netlist-smoke-subsystem netlist-smoke-top coverage io-budget \
        coverage-part-top coverage-part-subsystem coverage-part-unit

# ---------------------------------------------------------------------------
# Four-state idle run of shoal_top, then the copy without the bridge reset
# ---------------------------------------------------------------------------

four-state:
	python3 tests/release/four_state.py --build $(RELEASE)/four_state
	python3 tests/release/four_state.py --build $(RELEASE)/four_state_planted --planted \
	    --run-after-release 20000

# ---------------------------------------------------------------------------
# Smoke case on the synthesized subsystem netlist against the RTL
# ---------------------------------------------------------------------------

# The subsystem and top-level parts share no files and run as two steps
netlist-smoke: netlist-smoke-subsystem netlist-smoke-top

netlist-smoke-subsystem:
	python3 tests/release/netlist_smoke.py --build $(RELEASE)/netlist --subsystem-only

netlist-smoke-top:
	python3 tests/release/netlist_smoke.py --build $(RELEASE)/netlist --top-only

# ---------------------------------------------------------------------------
# Line coverage of the cases that CI runs, subsystem and top-level benches
# ---------------------------------------------------------------------------

# The case runners fail on any failing case. Coverage is still taken from
# every case that wrote its file, and the case results are kept beside it.
# The three benches build and run side by side, because the top-level
# cases alone take most of the step's limit.
coverage:
	rm -rf $(RELEASE)/coverage
	$(MAKE) --no-print-directory -j3 coverage-part-top coverage-part-subsystem coverage-part-unit
	! python3 tests/release/coverage_report.py $(RELEASE)/coverage/empty \
	    --output $(RELEASE)/coverage/empty_report
	python3 tests/release/coverage_report.py $(RELEASE)/coverage/subsystem/run \
	    $(RELEASE)/coverage/top/run $(RELEASE)/coverage/unit --output $(RELEASE)/coverage/report \
	    --compiled $(RELEASE)/coverage/subsystem/obj/Vtb_subsystem__ver.d \
	    $(RELEASE)/coverage/top/obj/Vtb_top__ver.d \
	    $(RELEASE)/coverage/unit/asic/obj/Vtb_drop_counters__ver.d \
	    --uncovered rtl/core/drop_counters.v rtl/core/trace_capture.v rtl/core/trace_merge.v

# Counting the lines of the benches and models slowed the top-level smoke
# case from 109 s to 164 s, so only the RTL is counted
COVERAGE_OFF = tests/release/coverage.vlt

# The top-level bench is built with the commands of tests/top/top.mk
coverage-part-top:
	mkdir -p $(RELEASE)/coverage/top
	$(TOP_VERILATOR) --coverage-line -Mdir $(RELEASE)/coverage/top/obj -o tb_top \
	    $(COVERAGE_OFF) $(TOP_BENCH) $(TOP_RTL) > $(RELEASE)/coverage/top/build.log 2>&1 \
	    || { grep -E '%Error' $(RELEASE)/coverage/top/build.log | head -20; exit 1; }
	-python3 tests/top/run_top.py short --simulator $(RELEASE)/coverage/top/obj/tb_top \
	    --build $(RELEASE)/coverage/top/run --jobs $(COVERAGE_JOBS) > $(RELEASE)/coverage/top/cases.txt

coverage-part-subsystem:
	mkdir -p $(RELEASE)/coverage/subsystem
	verilator --cc --exe --build -j 2 --top-module tb_subsystem -Wno-fatal -Wno-lint -Wno-style \
	    -O3 -CFLAGS -O2 --coverage-line -Mdir $(RELEASE)/coverage/subsystem/obj -o ../tb_subsystem \
	    -y rtl/core -y rtl/common -y rtl/asic \
	    $(COVERAGE_OFF) tests/subsystem/tb_subsystem.v tests/subsystem/tb_subsystem.cpp \
	    tests/release/coverage_writer.v > $(RELEASE)/coverage/subsystem/build.log 2>&1 \
	    || { grep -E '%Error' $(RELEASE)/coverage/subsystem/build.log | head -20; exit 1; }
	-python3 tests/subsystem/run_cases.py short $(RELEASE)/coverage/subsystem/tb_subsystem \
	    --build $(RELEASE)/coverage/subsystem/run --jobs $(COVERAGE_JOBS) > $(RELEASE)/coverage/subsystem/cases.txt

# Drop counter unit bench, both builds as tests/core_units.mk runs them. The
# listed miss drop_counters:clear_above_pointer ends in the unit's own $stop,
# which Verilator turns into an abort without coverage, so the unit runs
# with an error limit above the two stops of that case.
COVERAGE_UNIT      = tests/unit/drop_counters/tb_drop_counters.v rtl/core/drop_counters.v \
                     rtl/common/secded_encode.v rtl/common/secded_decode.v rtl/common/sram_1r1w_ecc.v
COVERAGE_UNIT_asic = rtl/asic/sram_macro_1r1w.v
COVERAGE_UNIT_fpga = rtl/fpga/sram_macro_1r1w.v sim/ecp5/DP16KD.v

coverage-part-unit:
	for build in asic fpga; do \
	    macro="$(COVERAGE_UNIT_asic)"; [ $$build = asic ] || macro="$(COVERAGE_UNIT_fpga)"; \
	    mkdir -p $(RELEASE)/coverage/unit/$$build; \
	    verilator --binary --timing -j 2 --top-module tb_drop_counters -Wno-fatal -Wno-lint -Wno-style \
	        -Wno-ZERODLY -O3 -CFLAGS -O2 --coverage-line -DSRAM_ECC_INJECT \
	        -Mdir $(RELEASE)/coverage/unit/$$build/obj -o tb_drop_counters \
	        $(COVERAGE_OFF) $(COVERAGE_UNIT) $$macro > $(RELEASE)/coverage/unit/$$build/build.log 2>&1 \
	        || { grep -E '%Error' $(RELEASE)/coverage/unit/$$build/build.log | head -20; exit 1; }; \
	    (cd $(RELEASE)/coverage/unit/$$build && timeout 900 ./obj/tb_drop_counters +trace=trace.txt \
	        +verilator+error+limit+10 > $$build.log 2>&1); \
	done
	-python3 tests/unit/drop_counters/check_cases.py $(RELEASE)/coverage/unit/asic/asic.log \
	    $(RELEASE)/coverage/unit/fpga/fpga.log > $(RELEASE)/coverage/unit/cases.txt

# ---------------------------------------------------------------------------
# I/O budgets on the written cases, then on the routed committed seed
# ---------------------------------------------------------------------------

io-budget:
	mkdir -p $(RELEASE)
	python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_passing_report.json \
	    --routed $(RELEASE_CASES)/budget_feedback_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_route_delays.json > $(RELEASE)/io_budget_passing.txt
	grep -q 'PASS usb input usb_data\[0\] hold: .*feedback from .*usb_clk, insertion cancelled' $(RELEASE)/io_budget_passing.txt
	! grep -q 'not cancelled' $(RELEASE)/io_budget_passing.txt
	! python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_passing_report.json \
	    --routed $(RELEASE_CASES)/budget_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_route_delays.json > $(RELEASE)/io_budget_insertion.txt
	grep -q 'FAIL usb output usb_oe_n setup: .*insertion not cancelled' $(RELEASE)/io_budget_insertion.txt
	grep -q 'FAIL usb input usb_rxf_n hold: .*insertion not cancelled' $(RELEASE)/io_budget_insertion.txt
	grep -q 'FAIL usb input usb_txe_n hold: .*insertion not cancelled' $(RELEASE)/io_budget_insertion.txt
	test $$(grep -c 'FAIL usb input usb_data\[[0-7]\] hold: .*insertion not cancelled' $(RELEASE)/io_budget_insertion.txt) -eq 8
	test $$(grep -c '^FAIL' $(RELEASE)/io_budget_insertion.txt) -eq 11
	! python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_passing_report.json \
	    --routed $(RELEASE_CASES)/budget_no_feedback_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_route_delays.json > $(RELEASE)/io_budget_no_feedback.txt
	grep -q 'FAIL usb bridge clock: clocks.usb_pll has no CLKFB' $(RELEASE)/io_budget_no_feedback.txt
	test $$(grep -c '^FAIL' $(RELEASE)/io_budget_no_feedback.txt) -eq 1
	! python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_passing_report.json \
	    --routed $(RELEASE_CASES)/budget_no_buffer_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_route_delays.json > $(RELEASE)/io_budget_no_buffer.txt
	grep -q 'FAIL usb bridge clock: CLKOP of clocks.usb_pll drives 0 DCCAs' $(RELEASE)/io_budget_no_buffer.txt
	test $$(grep -c '^FAIL' $(RELEASE)/io_budget_no_buffer.txt) -eq 1
	! python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_faults_report.json \
	    --routed $(RELEASE_CASES)/budget_feedback_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_route_delays.json > $(RELEASE)/io_budget_report_faults.txt
	grep -q 'FAIL rgmii receive port 1: no routed path' $(RELEASE)/io_budget_report_faults.txt
	grep -q 'FAIL usb output usb_oe_n setup' $(RELEASE)/io_budget_report_faults.txt
	grep -q 'FAIL usb output usb_siwu_n register' $(RELEASE)/io_budget_report_faults.txt
	grep -q 'FAIL sdram output registers' $(RELEASE)/io_budget_report_faults.txt
	grep -q 'FAIL usb input usb_data\[1\]: .* takes the data on .*core_clk' $(RELEASE)/io_budget_report_faults.txt
	test $$(grep -c '^FAIL' $(RELEASE)/io_budget_report_faults.txt) -eq 5
	! python3 tests/release/io_budget.py --report $(RELEASE_CASES)/budget_passing_report.json \
	    --routed $(RELEASE_CASES)/budget_faults_routed.json \
	    --route-delays $(RELEASE_CASES)/budget_faults_route_delays.json > $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL rgmii receive port 2 setup.*general clock routing' $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL rgmii receive port 3: .* from rgmii_rxc\[4\]' $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL usb input usb_data\[3\]: .* no input register' $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL usb output usb_data\[5\]: net usb_data\[5\] reaches 0 I/O cells' $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL usb input usb_data\[6\]: .* reaches no register' $(RELEASE)/io_budget_netlist_faults.txt
	grep -q 'FAIL mdio left' $(RELEASE)/io_budget_netlist_faults.txt
	test $$(grep -c '^FAIL' $(RELEASE)/io_budget_netlist_faults.txt) -eq 8
	python3 tests/release/io_budget.py --report $(FLOW)/seed$(SEED)/report.json --table $(RELEASE)/io_budget.rst \
	    > $(RELEASE)/io_budget.txt; status=$$?; cat $(RELEASE)/io_budget.txt; exit $$status

# ---------------------------------------------------------------------------
# All release checks
# ---------------------------------------------------------------------------

# The checks side by side, each within its release limit; io-budget needs
# the routed committed seed and runs last
release-checks:
	python3 scripts/run_steps.py --jobs 4 --logs $(RELEASE)/steps \
	    $(foreach check,$(filter-out io-budget,$(RELEASE_CHECKS)),$(check)@$(LIMIT_$(check))) \
	    io-budget@$(LIMIT_io-budget):serial
