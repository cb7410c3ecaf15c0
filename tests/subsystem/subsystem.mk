# ---------------------------------------------------------------------------
# subsystem.mk  Subsystem testbench cases and wrapper build comparison
# ---------------------------------------------------------------------------

SUBSYS_BUILD   := build/subsys
SUBSYS_BENCH   := tests/subsystem/tb_subsystem.v tests/subsystem/tb_subsystem.cpp
SUBSYS_SOURCES := $(wildcard rtl/core/*.v rtl/common/*.v)
SUBSYS_CASES   := $(wildcard tests/cases/subsystem/*/*)
SUBSYS_RUN     := python3 tests/subsystem/run_cases.py

# Design warnings belong to lint, so they do not stop the bench build
SUBSYS_VERILATOR := verilator --cc --exe --build -j 2 --top-module tb_subsystem \
                    -Wno-fatal -Wno-lint -Wno-style -O3 -CFLAGS -O2

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

# $(1) build folder, $(2) wrapper folders searched for modules, $(3) options
define subsys_build
	rm -rf $(1)/obj $(1)/tb_subsystem
	mkdir -p $(1)
	$(SUBSYS_VERILATOR) $(3) -Mdir $(1)/obj -o ../tb_subsystem -y rtl/core -y rtl/common \
	    $(foreach folder,$(2),-y $(folder)) $(SUBSYS_BENCH) > $(1)/build.log 2>&1 \
	    || { grep -E '%Error' $(1)/build.log | head -20; echo "subsystem: build in $(1) failed"; exit 1; }
endef

$(SUBSYS_BUILD)/asic/tb_subsystem: $(SUBSYS_BENCH) $(SUBSYS_SOURCES) $(wildcard rtl/asic/*.v)
	$(call subsys_build,$(SUBSYS_BUILD)/asic,rtl/asic)

$(SUBSYS_BUILD)/fpga/tb_subsystem: $(SUBSYS_BENCH) $(SUBSYS_SOURCES) $(wildcard rtl/fpga/*.v sim/ecp5/*.v)
	$(call subsys_build,$(SUBSYS_BUILD)/fpga,rtl/fpga sim/ecp5)

# Planted builds define SYNTHESIS, which leaves out the design's own
# simulation checks, so that only the output comparison can catch them.

# FPGA wrappers with the divided-clock phase one cycle late
$(SUBSYS_BUILD)/planted/tb_subsystem: $(SUBSYS_BENCH) $(SUBSYS_SOURCES) $(wildcard rtl/fpga/*.v sim/ecp5/*.v)
	rm -rf $(SUBSYS_BUILD)/planted/rtl
	mkdir -p $(SUBSYS_BUILD)/planted/rtl
	cp rtl/fpga/*.v $(SUBSYS_BUILD)/planted/rtl/
	sed 's/assign phase_out = phase & clock_enable;/assign phase_out = ~phase \& clock_enable;/' \
	    rtl/fpga/clock_divider.v > $(SUBSYS_BUILD)/planted/rtl/clock_divider.v
	! cmp -s rtl/fpga/clock_divider.v $(SUBSYS_BUILD)/planted/rtl/clock_divider.v
	$(call subsys_build,$(SUBSYS_BUILD)/planted,$(SUBSYS_BUILD)/planted/rtl sim/ecp5,-DSYNTHESIS)

# FPGA clock gates whose enable reaches the unit one cycle late
$(SUBSYS_BUILD)/planted_gate/tb_subsystem: $(SUBSYS_BENCH) $(SUBSYS_SOURCES) $(wildcard rtl/fpga/*.v sim/ecp5/*.v)
	rm -rf $(SUBSYS_BUILD)/planted_gate/rtl
	mkdir -p $(SUBSYS_BUILD)/planted_gate/rtl
	cp rtl/fpga/*.v $(SUBSYS_BUILD)/planted_gate/rtl/
	sed 's/assign enable_out = enable;/reg enable_late = 1; always @(posedge clk_in) enable_late <= enable; assign enable_out = enable_late;/' \
	    rtl/fpga/clock_gate.v > $(SUBSYS_BUILD)/planted_gate/rtl/clock_gate.v
	! cmp -s rtl/fpga/clock_gate.v $(SUBSYS_BUILD)/planted_gate/rtl/clock_gate.v
	$(call subsys_build,$(SUBSYS_BUILD)/planted_gate,$(SUBSYS_BUILD)/planted_gate/rtl sim/ecp5,-DSYNTHESIS)

# ASIC clock gates without their latch
$(SUBSYS_BUILD)/planted_latch/tb_subsystem: $(SUBSYS_BENCH) $(SUBSYS_SOURCES) $(wildcard rtl/asic/*.v)
	rm -rf $(SUBSYS_BUILD)/planted_latch/rtl
	mkdir -p $(SUBSYS_BUILD)/planted_latch/rtl
	cp rtl/asic/*.v $(SUBSYS_BUILD)/planted_latch/rtl/
	sed 's/assign clk_out    = clk_in & enable_latched;/assign clk_out    = clk_in \& enable;/' \
	    rtl/asic/clock_gate.v > $(SUBSYS_BUILD)/planted_latch/rtl/clock_gate.v
	! cmp -s rtl/asic/clock_gate.v $(SUBSYS_BUILD)/planted_latch/rtl/clock_gate.v
	$(call subsys_build,$(SUBSYS_BUILD)/planted_latch,$(SUBSYS_BUILD)/planted_latch/rtl,-DSYNTHESIS)

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

.PHONY: test-subsystem-short test-subsystem-long test-wrapper-builds test-counter-rows

# The clock gate cases also run on the FPGA build and are compared with the
# ASIC build cycle for cycle, and the comparison must catch a counter trigger
# threshold raised by one on the FPGA run
test-subsystem-short: $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/fpga/tb_subsystem $(SUBSYS_CASES) \
                      test-counter-rows
	$(SUBSYS_RUN) short $(SUBSYS_BUILD)/asic/tb_subsystem --build $(SUBSYS_BUILD)/short \
	    --compare $(SUBSYS_BUILD)/fpga/tb_subsystem --planted-capture --planted-coverage \
	    --planted-trigger

# With two counter entries in a row, as a 2048x9 block holds them, this case
# reads entry 45 while entry 44 is written, which the bench's row check must stop
test-counter-rows: $(SUBSYS_BUILD)/asic/tb_subsystem
	rm -rf $(SUBSYS_BUILD)/counter_rows
	$(SUBSYS_RUN) short $(SUBSYS_BUILD)/asic/tb_subsystem --build $(SUBSYS_BUILD)/counter_rows \
	    --only outer_rxc_stop_mid_frame --plusarg +counter_row_entries=2 \
	    > $(SUBSYS_BUILD)/counter_rows.log; \
	status=$$?; \
	if ! grep -q "counter memory read of entry .* meets the write of entry" \
	        $(SUBSYS_BUILD)/counter_rows/outer_rxc_stop_mid_frame/capture/simulation.log; then \
	    echo "subsystem: counter read in a written row not caught (exit $$status)"; exit 1; \
	else echo "subsystem: counter read in a written row caught"; fi

test-subsystem-long: $(SUBSYS_BUILD)/asic/tb_subsystem
	$(SUBSYS_RUN) long $(SUBSYS_BUILD)/asic/tb_subsystem --build $(SUBSYS_BUILD)/long \
	    --timeout 7200

# $(1) build compared with the ASIC build, $(2) case that must catch it.
# Only a difference in the outputs counts as caught.
define subsys_planted
	$(SUBSYS_RUN) wrappers $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/$(1)/tb_subsystem \
	    --build $(SUBSYS_BUILD)/wrappers_$(1) --only $(2) > $(SUBSYS_BUILD)/wrappers_$(1).log; \
	status=$$?; cat $(SUBSYS_BUILD)/wrappers_$(1).log; \
	if [ $$status -eq 0 ]; then echo "subsystem: $(1) not caught by $(2)"; exit 1; fi; \
	if ! grep -q "outputs differ first in cycle" $(SUBSYS_BUILD)/wrappers_$(1).log; then \
	    echo "subsystem: $(1) failed $(2) without an output difference"; exit 1; fi; \
	echo "subsystem: $(1) caught by $(2)"
endef

# The clean builds must agree cycle for cycle, and each planted build must not
test-wrapper-builds: $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/fpga/tb_subsystem \
                     $(SUBSYS_BUILD)/planted/tb_subsystem $(SUBSYS_BUILD)/planted_gate/tb_subsystem \
                     $(SUBSYS_BUILD)/planted_latch/tb_subsystem
	$(SUBSYS_RUN) wrappers $(SUBSYS_BUILD)/asic/tb_subsystem $(SUBSYS_BUILD)/fpga/tb_subsystem \
	    --build $(SUBSYS_BUILD)/wrappers --planted-coverage
	$(call subsys_planted,planted,smoke)
	$(call subsys_planted,planted,lossy_short)
	$(call subsys_planted,planted,outer_link_down_flush)
	$(call subsys_planted,planted_gate,gate_toggle_traffic)
	$(call subsys_planted,planted_gate,gate_rekey_quiesce)
	$(call subsys_planted,planted_latch,gate_toggle_traffic)
	$(call subsys_planted,planted_latch,gate_rekey_quiesce)
