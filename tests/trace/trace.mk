# ---------------------------------------------------------------------------
# trace.mk  Trace path bench and out-of-context runs
# ---------------------------------------------------------------------------

TRACE_BUILD        := build/trace
TRACE_RATE_MICRONS ?= 250

.PHONY: test-trace test-trace-planted test-trace-crossing test-trace-in-flight test-trace-rows \
        test-trace-merge test-trace-merge-planted test-trace-full ooc-trace

# Clean run, after the planted faults have been caught
test-trace: test-trace-planted test-trace-crossing test-trace-in-flight test-trace-rows \
            test-trace-merge
	tests/trace/run_trace.sh $(TRACE_BUILD)/unit $(TRACE_RATE_MICRONS)

# One word of the SDRAM flipped behind the controller must fail the
# read-back comparison
test-trace-planted:
	tests/trace/run_trace.sh $(TRACE_BUILD)/planted $(TRACE_RATE_MICRONS) +plant=1 +quick=1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "trace: planted SDRAM word not caught"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "trace: planted run did not complete"; exit 1; \
	else echo "trace: planted SDRAM word caught"; fi

# A register address changed while its request is up, or just ahead of the
# core's sample, must stop the run in the bridge's crossing checks
test-trace-crossing:
	tests/trace/run_trace.sh $(TRACE_BUILD)/crossing_usb $(TRACE_RATE_MICRONS) +plant=2 +quick=1; \
	if ! grep -q "register request fields changed" $(TRACE_BUILD)/crossing_usb/run.log; then \
	    echo "trace: planted change on the usb side not caught"; exit 1; fi
	tests/trace/run_trace.sh $(TRACE_BUILD)/crossing_core $(TRACE_RATE_MICRONS) +plant=3 +quick=1; \
	if ! grep -q "register request fields not steady" $(TRACE_BUILD)/crossing_core/run.log; then \
	    echo "trace: planted change at the core sample not caught"; exit 1; fi
	@echo "trace: planted crossing changes caught"

# A bridge whose core side ends an access cut by a core reset, instead of
# running it again, must fail the access-in-flight check
test-trace-in-flight:
	mkdir -p $(TRACE_BUILD)/in_flight
	awk '/if \(core_reset\) begin/ { armed = 1 } \
	     armed && /core_done_level <= 1.b0;/ { sub(/1.b0/, "1'"'"'b1"); armed = 0 } { print }' \
	    rtl/shell/host_bridge.v > $(TRACE_BUILD)/in_flight/host_bridge.v
	! cmp -s rtl/shell/host_bridge.v $(TRACE_BUILD)/in_flight/host_bridge.v
	TRACE_HOST_BRIDGE=$(CURDIR)/$(TRACE_BUILD)/in_flight/host_bridge.v \
	    tests/trace/run_trace.sh $(TRACE_BUILD)/in_flight/run $(TRACE_RATE_MICRONS) +quick=1; \
	status=$$?; \
	if ! grep -q "FAIL access in flight" $(TRACE_BUILD)/in_flight/run/run.log; then \
	    echo "trace: planted end of an access at a core reset not caught (exit $$status)"; exit 1; \
	else echo "trace: planted end of an access at a core reset caught"; fi

# A bridge whose FIFO reads do not wait for the row being written must stop
# in the bridge's row check
test-trace-rows:
	mkdir -p $(TRACE_BUILD)/rows
	sed -e 's/ !response_row_written &&//' -e 's/ !command_row_written &&//' \
	    rtl/shell/host_bridge.v > $(TRACE_BUILD)/rows/host_bridge.v
	! cmp -s rtl/shell/host_bridge.v $(TRACE_BUILD)/rows/host_bridge.v
	TRACE_HOST_BRIDGE=$(CURDIR)/$(TRACE_BUILD)/rows/host_bridge.v \
	    tests/trace/run_trace.sh $(TRACE_BUILD)/rows/run $(TRACE_RATE_MICRONS) +quick=1; \
	status=$$?; \
	if ! grep -q "FIFO read of entry .* meets the write of entry" $(TRACE_BUILD)/rows/run/run.log; then \
	    echo "trace: planted bridge FIFO read in a written row not caught (exit $$status)"; exit 1; \
	else echo "trace: planted bridge FIFO read in a written row caught"; fi

# Packed merge queues equal to full-width ones, cycle for cycle
test-trace-merge: test-trace-merge-planted
	tests/trace/run_trace_merge.sh $(TRACE_BUILD)/merge/clean 8

# An unstored bit off its fixed value, a head kept past the timestamp bits
# by an output stall or by a narrow timestamp, and an input difference must
# each fail the run with its own message
test-trace-merge-planted:
	tests/trace/run_trace_merge.sh $(TRACE_BUILD)/merge/mask 8 +plant=1; \
	if [ $$? -eq 0 ] || ! grep -q "differs from .* in unstored bits" $(TRACE_BUILD)/merge/mask/run.log; then \
	    echo "trace_merge: planted unstored bit not caught"; exit 1; fi
	tests/trace/run_trace_merge.sh $(TRACE_BUILD)/merge/stall 8 +plant=2; \
	if [ $$? -eq 0 ] || ! grep -q "beyond 8 timestamp bits" $(TRACE_BUILD)/merge/stall/run.log; then \
	    echo "trace_merge: planted output stall not caught"; exit 1; fi
	tests/trace/run_trace_merge.sh $(TRACE_BUILD)/merge/narrow 7; \
	if [ $$? -eq 0 ] || ! grep -q "beyond 7 timestamp bits" $(TRACE_BUILD)/merge/narrow/run.log; then \
	    echo "trace_merge: planted narrow timestamp not caught"; exit 1; fi
	tests/trace/run_trace_merge.sh $(TRACE_BUILD)/merge/difference 8 +plant=3; \
	if [ $$? -eq 0 ] || ! grep -q "^mismatch cycle" $(TRACE_BUILD)/merge/difference/run.log; then \
	    echo "trace_merge: planted input difference not caught"; exit 1; fi
	@echo "trace_merge: planted faults caught"

# Long line-rate run, outside CI
test-trace-full:
	tests/trace/run_trace.sh $(TRACE_BUILD)/full 2000

# ---------------------------------------------------------------------------
# Out of context: controller at 133.3 MHz, capture at 66.7 MHz
# ---------------------------------------------------------------------------

TRACE_OOC := $(TRACE_BUILD)/ooc

ooc-trace:
	mkdir -p $(TRACE_OOC)/sdram_controller $(TRACE_OOC)/trace_capture $(TRACE_OOC)/trace_buffer
	SYNTH_TOP=sdram_controller SYNTH_OUT=$(TRACE_OOC)/sdram_controller \
	    SYNTH_SOURCES="rtl/shell/sdram_controller.v" \
	    yosys -q -l $(TRACE_OOC)/sdram_controller/synth.log -c flow/synth_ooc.tcl
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(TRACE_OOC)/sdram_controller/sdram_controller.json \
	    --freq 133.3 --placer static --seed 1 --report $(TRACE_OOC)/sdram_controller/report.json \
	    --detailed-timing-report --write $(TRACE_OOC)/sdram_controller/routed.json \
	    --log $(TRACE_OOC)/sdram_controller/nextpnr.log -q
	python3 flow/check_timing.py --report $(TRACE_OOC)/sdram_controller/report.json \
	    --routed $(TRACE_OOC)/sdram_controller/routed.json --expect clk=133.3
	SYNTH_TOP=trace_capture SYNTH_OUT=$(TRACE_OOC)/trace_capture \
	    SYNTH_SOURCES="rtl/core/trace_capture.v rtl/core/trace_merge.v" \
	    yosys -q -l $(TRACE_OOC)/trace_capture/synth.log -c flow/synth_ooc.tcl
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(TRACE_OOC)/trace_capture/trace_capture.json \
	    --freq 66.7 --placer static --seed 1 --report $(TRACE_OOC)/trace_capture/report.json \
	    --detailed-timing-report --write $(TRACE_OOC)/trace_capture/routed.json \
	    --log $(TRACE_OOC)/trace_capture/nextpnr.log -q
	python3 flow/check_timing.py --report $(TRACE_OOC)/trace_capture/report.json \
	    --routed $(TRACE_OOC)/trace_capture/routed.json --expect clk=66.7
	SYNTH_TOP=trace_buffer SYNTH_OUT=$(TRACE_OOC)/trace_buffer \
	    SYNTH_SOURCES="rtl/shell/trace_buffer.v rtl/shell/trace_fifo.v rtl/shell/sdram_controller.v rtl/shell/cdc_bit_sync.v" \
	    yosys -q -l $(TRACE_OOC)/trace_buffer/synth.log -c flow/synth_ooc.tcl
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(TRACE_OOC)/trace_buffer/trace_buffer.json \
	    --freq 133.3 --placer static --seed 1 --report $(TRACE_OOC)/trace_buffer/report.json \
	    --detailed-timing-report --write $(TRACE_OOC)/trace_buffer/routed.json \
	    --log $(TRACE_OOC)/trace_buffer/nextpnr.log -q
	python3 flow/check_timing.py --report $(TRACE_OOC)/trace_buffer/report.json \
	    --routed $(TRACE_OOC)/trace_buffer/routed.json \
	    --expect core_clk=133.3 --expect sdram_clk=133.3 --expect usb_clk=133.3
