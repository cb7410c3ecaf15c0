# ---------------------------------------------------------------------------
# ci.mk  Continuous-integration target
# ---------------------------------------------------------------------------

# Steps run five at a time, longest first; packing reads the synthesis
# netlist, so it runs after the others, and idle_close runs alone after
# test-top-short, so that the two never build the top-level bench at once
CI_STEPS = synth test-top-short test-faults units lint test-core-units test-decap-ecc \
           test-wrappers test-port-counters test-trace test-subsystem-short \
           test-rgmii test-model check-constraints test-decap-probes pack:serial test-top-idle-close:serial

.PHONY: ci
ci:
	python3 scripts/run_steps.py --jobs 5 $(CI_STEPS)

# ---------------------------------------------------------------------------
# Full-size release runs, outside CI
# ---------------------------------------------------------------------------

# Place and route starts first, with its four seeds side by side, and the
# two full-length top-level runs beside it
RELEASE_STEPS = release-pnr test-top-line-rate test-top-lossy model test-top-trace-long \
                test-subsystem-long test-wrapper-builds test-top-outer-release release-checks:serial release-bitstream:serial

.PHONY: release
# The benches that several steps share are built once before the steps start,
# so that no two steps build them at the same time
release:
	$(MAKE) --no-print-directory top-bench $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/fpga/tb_subsystem
	JOBS=4 python3 scripts/run_steps.py --jobs 3 --logs build/release-steps $(RELEASE_STEPS)
