# ---------------------------------------------------------------------------
# ci.mk  Continuous-integration target
# ---------------------------------------------------------------------------

# Steps run five at a time, longest first; packing reads the synthesis
# netlist, so it runs after the others, and idle_close runs alone after
# test-top-short, so that the two never build the top-level bench at once.
# The short top-level cases, the longest step, run eight at a time.
CI_STEPS = synth test-top-short test-faults units lint test-core-units test-decap-ecc \
           test-wrappers test-port-counters test-trace test-subsystem-short \
           test-rgmii test-model check-constraints test-decap-probes test-paths pack:serial \
           test-top-idle-close:serial

.PHONY: ci
ci:
	TOP_JOBS=8 python3 scripts/run_steps.py --jobs 5 $(CI_STEPS)

# ---------------------------------------------------------------------------
# Full-size release runs, outside CI
# ---------------------------------------------------------------------------

# Place and route and every step that needs no routed result run side by
# side, six at a time, longest first. The I/O budget and the bitstream read
# the routed committed seed, so they run after them. The core count, the
# measured times and the margins are derived in Release Checks, section 6.
RELEASE_PARALLEL = release-pnr netlist-smoke-top coverage netlist-smoke-subsystem test-top-lossy \
                   test-top-line-rate test-wrapper-builds test-top-trace-long units-compare \
                   test-top-outer-release model four-state test-subsystem-long
RELEASE_SERIAL   = io-budget release-bitstream
RELEASE_COVERAGE_JOBS := 6

# Limits in seconds; a step stopped by its limit fails
LIMIT_release-pnr             := 11000
LIMIT_netlist-smoke-top       := 4900
LIMIT_coverage                := 6900
LIMIT_netlist-smoke-subsystem := 3300
LIMIT_test-top-lossy          := 4200
LIMIT_test-top-line-rate      := 3600
LIMIT_test-wrapper-builds     := 3600
LIMIT_test-top-trace-long     := 900
LIMIT_units-compare           := 3600
LIMIT_test-top-outer-release  := 600
LIMIT_model                   := 600
LIMIT_four-state              := 600
LIMIT_test-subsystem-long     := 1200
LIMIT_io-budget               := 600
LIMIT_release-bitstream       := 600
RELEASE_BENCH_LIMIT           := 900

.PHONY: release
# The benches that several steps share are built once before the steps start,
# so that no two steps build them at the same time
release:
	timeout $(RELEASE_BENCH_LIMIT) $(MAKE) --no-print-directory -j3 \
	    top-bench $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/fpga/tb_subsystem
	JOBS=4 COVERAGE_JOBS=$(RELEASE_COVERAGE_JOBS) python3 scripts/run_steps.py --jobs 6 --logs build/release-steps \
	    $(foreach step,$(RELEASE_PARALLEL),$(step)@$(LIMIT_$(step))) \
	    $(foreach step,$(RELEASE_SERIAL),$(step)@$(LIMIT_$(step)):serial)
