# ---------------------------------------------------------------------------
# steps.mk  Steps for the run_steps.py limit cases
# ---------------------------------------------------------------------------

.PHONY: quick slow

quick:
	@echo "quick: 3 of 3 cases passed"

# The sleep runs under timeout(1), in a process group of its own, as the
# place-and-route seeds do
slow:
	@echo "slow: 47 of 58 cases passed so far"
	timeout 600 sleep 600
