# ---------------------------------------------------------------------------
# ci.mk  Continuous-integration target
# ---------------------------------------------------------------------------

# Steps run five at a time, longest first; packing reads the synthesis
# netlist, so it runs after the others
CI_STEPS = synth test-top-short test-faults units lint test-core-units test-decap-ecc \
           test-wrappers test-port-counters test-trace test-subsystem-short \
           test-rgmii test-model check-constraints pack:serial

.PHONY: ci
ci:
	python3 scripts/run_steps.py --jobs 5 $(CI_STEPS)

# ---------------------------------------------------------------------------
# Full-size release runs, outside CI
# ---------------------------------------------------------------------------

RELEASE_STEPS = model test-top-line-rate test-top-lossy test-top-trace-long test-subsystem-long \
                test-wrapper-builds release-pnr release-checks:serial bitstream:serial

.PHONY: release
release:
	python3 scripts/run_steps.py --jobs 3 --logs build/release-steps $(RELEASE_STEPS)
