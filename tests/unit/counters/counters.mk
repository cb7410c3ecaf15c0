# ---------------------------------------------------------------------------
# counters.mk  Port counters read through the register file
# ---------------------------------------------------------------------------

COUNTERS_BUILD := build/counters
COUNTERS_BENCH := tests/unit/counters/tb_port_counters.v
COUNTERS_SKEW  := tests/unit/counters/tb_counter_reset_skew.v
COUNTERS_RTL   := rtl/core/register_file.v rtl/shell/cdc_stat_counter.v \
                  rtl/shell/reset_release.v rtl/shell/async_fifo.v rtl/shell/cdc_bit_sync.v

# The benches connect the lone resets and FIFO holds only to a bank that has
# those inputs
counters_holds = $$(grep -qE '^ *input +wire +rx_reset,' $(1) && echo -DBANK_RESET_PORTS) \
                 $$(grep -qE '^ *input +wire +rx_hold,' $(1) && echo -DBANK_HOLD_PORTS)

# $(1) run name, $(2) port_counter_bank source, $(3) clock divider source
define counters_run
	mkdir -p $(COUNTERS_BUILD)/$(1)
	iverilog -g2005 $(call counters_holds,$(2)) -s tb_port_counters -o $(COUNTERS_BUILD)/$(1)/bench.vvp \
	    $(COUNTERS_BENCH) $(COUNTERS_RTL) $(2) $(3)
	timeout 900 vvp -n $(COUNTERS_BUILD)/$(1)/bench.vvp > $(COUNTERS_BUILD)/$(1)/bench.log 2>&1; \
	    grep -E '^(FAIL|RESULT)' $(COUNTERS_BUILD)/$(1)/bench.log | head -5 | sed 's/^/$(1): /'
endef

# $(1) run name, $(2) port_counter_bank source
define counters_skew_run
	mkdir -p $(COUNTERS_BUILD)/$(1)
	iverilog -g2005 $(call counters_holds,$(2)) -s tb_counter_reset_skew -o $(COUNTERS_BUILD)/$(1)/bench.vvp \
	    $(COUNTERS_SKEW) $(COUNTERS_RTL) $(2)
	timeout 900 vvp -n $(COUNTERS_BUILD)/$(1)/bench.vvp > $(COUNTERS_BUILD)/$(1)/bench.log 2>&1; \
	    { grep '^FAIL' $(COUNTERS_BUILD)/$(1)/bench.log | head -3; \
	      grep -E '^(receive|transmit|RESULT)' $(COUNTERS_BUILD)/$(1)/bench.log; } | sed 's/^/$(1): /'
endef

.PHONY: test-port-counters

# Both divider builds and the reset skew bench, then a bank whose source
# counts restart at a lone receive or transmit reset, which both benches
# must catch
test-port-counters:
	$(call counters_run,asic,rtl/shell/port_counter_bank.v,rtl/asic/clock_divider.v)
	grep -q '^RESULT PASS' $(COUNTERS_BUILD)/asic/bench.log
	$(call counters_run,fpga,rtl/shell/port_counter_bank.v,rtl/fpga/clock_divider.v)
	grep -q '^RESULT PASS' $(COUNTERS_BUILD)/fpga/bench.log
	$(call counters_skew_run,skew,rtl/shell/port_counter_bank.v)
	grep -q '^RESULT PASS' $(COUNTERS_BUILD)/skew/bench.log
	mkdir -p $(COUNTERS_BUILD)/planted
	sed -e 's/^\( *input  *wire  *rx_clk,\)$$/\1\n    input  wire        rx_reset,\n    input  wire        tx_reset,/' \
	    -e 's/\.src_reset  *(rx_core_reset)/.src_reset  (rx_core_reset | rx_reset)/' \
	    -e 's/\.src_reset  *(tx_core_reset)/.src_reset  (tx_core_reset | tx_reset)/' \
	    rtl/shell/port_counter_bank.v > $(COUNTERS_BUILD)/planted/port_counter_bank.v
	grep -qE '^ *input +wire +tx_reset,' $(COUNTERS_BUILD)/planted/port_counter_bank.v
	grep -q '(rx_core_reset | rx_reset)' $(COUNTERS_BUILD)/planted/port_counter_bank.v
	grep -q '(tx_core_reset | tx_reset)' $(COUNTERS_BUILD)/planted/port_counter_bank.v
	$(call counters_run,planted,$(COUNTERS_BUILD)/planted/port_counter_bank.v,rtl/asic/clock_divider.v)
	$(call counters_skew_run,planted_skew,$(COUNTERS_BUILD)/planted/port_counter_bank.v)
	for run in planted planted_skew; do \
	    if grep -q '^RESULT FAIL' $(COUNTERS_BUILD)/$$run/bench.log; then \
	        echo "port counters: planted fault caught by $$run"; \
	    else echo "port counters: planted fault not caught by $$run"; exit 1; fi; \
	done
