# ---------------------------------------------------------------------------
# steps.mk  Steps for the run_steps.py limit cases
# ---------------------------------------------------------------------------

.PHONY: quick slow

quick:
	@echo "quick: 3 of 3 cases passed"

# The sleep runs under timeout(1), in a process group of its own, as the
# place-and-route seeds do. It writes its process number to STEP_PID_FILE,
# so that the check looks for this sleep and not for any other on the
# machine.
slow:
	@echo "slow: 47 of 58 cases passed so far"
	timeout 200 sh -c 'echo $$$$ > "$(STEP_PID_FILE)"; exec sleep 200'
