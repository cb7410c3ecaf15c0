# ---------------------------------------------------------------------------
# rgmii.mk  RGMII port benches and out-of-context timing
# ---------------------------------------------------------------------------

RGMII_BUILD   := build/rgmii
RGMII_RTL     := rtl/shell/rgmii_port.v rtl/shell/rgmii_io.v rtl/shell/rgmii_rx_mac.v \
                 rtl/shell/rgmii_rx_elastic.v \
                 rtl/shell/rgmii_tx_mac.v rtl/shell/pause_control.v rtl/shell/crc32_d8.v \
                 rtl/shell/async_fifo.v rtl/shell/cdc_bit_sync.v rtl/shell/cdc_handshake.v \
                 rtl/shell/cdc_stat_counter.v rtl/shell/port_counter_bank.v \
                 rtl/shell/reset_release.v rtl/shell/cycle_timer.v
RGMII_MODELS  := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v
RGMII_CLOCK_RTL := rtl/shell/reset_controller.v rtl/shell/cdc_bit_sync.v rtl/shell/reset_release.v \
                   rtl/shell/cycle_timer.v
RGMII_SEED    ?= 1

.PHONY: test-rgmii ooc-rgmii
.PRECIOUS: $(RGMII_BUILD)/ooc_%.json

# The receive clock net takes the name of the rx_clk output port
RGMII_CLOCKS  := --expect rx_clk=166.7 --expect tx_clk=166.7 --expect core_clk=66.7

test-rgmii:
	mkdir -p $(RGMII_BUILD)/planted
	iverilog -g2005 -o $(RGMII_BUILD)/transmit_fifo_mark.vvp -s transmit_fifo_mark_tb \
	    tests/unit/rgmii/transmit_fifo_mark_tb.v rtl/shell/async_fifo.v rtl/shell/cdc_bit_sync.v
	vvp -n $(RGMII_BUILD)/transmit_fifo_mark.vvp > $(RGMII_BUILD)/transmit_fifo_mark.log
	grep -q '^PASS' $(RGMII_BUILD)/transmit_fifo_mark.log
	iverilog -g2005 -o $(RGMII_BUILD)/smoke.vvp -s rgmii_port_tb \
	    tests/unit/rgmii/rgmii_port_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/smoke.vvp > $(RGMII_BUILD)/smoke.log
	grep -q '^PASS' $(RGMII_BUILD)/smoke.log
	iverilog -g2005 -o $(RGMII_BUILD)/drift.vvp -s rgmii_drift_tb \
	    tests/unit/rgmii/rgmii_drift_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/drift.vvp +faster > $(RGMII_BUILD)/drift_faster.log
	grep -q '^PASS' $(RGMII_BUILD)/drift_faster.log
	vvp -n $(RGMII_BUILD)/drift.vvp +slower > $(RGMII_BUILD)/drift_slower.log
	grep -q '^PASS' $(RGMII_BUILD)/drift_slower.log
	iverilog -g2005 -o $(RGMII_BUILD)/long_stream.vvp -s rgmii_long_stream_tb \
	    tests/unit/rgmii/rgmii_long_stream_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/long_stream.vvp > $(RGMII_BUILD)/long_stream.log
	grep -q '^PASS' $(RGMII_BUILD)/long_stream.log
	iverilog -g2005 -o $(RGMII_BUILD)/clock_speed.vvp -s rgmii_clock_speed_tb \
	    tests/unit/rgmii/rgmii_clock_speed_tb.v $(RGMII_CLOCK_RTL)
	vvp -n $(RGMII_BUILD)/clock_speed.vvp > $(RGMII_BUILD)/clock_speed.log
	grep -q '^PASS' $(RGMII_BUILD)/clock_speed.log
	iverilog -g2005 -DPLANTED_LOSS_CYCLES=4 -o $(RGMII_BUILD)/planted/clock_speed.vvp -s rgmii_clock_speed_tb \
	    tests/unit/rgmii/rgmii_clock_speed_tb.v $(RGMII_CLOCK_RTL)
	vvp -n $(RGMII_BUILD)/planted/clock_speed.vvp > $(RGMII_BUILD)/planted/clock_speed.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/clock_speed.log; then \
	    echo "rgmii clock speeds: planted fault not caught"; exit 1; \
	else echo "rgmii clock speeds: planted fault caught"; fi
	iverilog -g2005 -o $(RGMII_BUILD)/pause_loop.vvp -s rgmii_pause_loop_tb \
	    tests/unit/rgmii/rgmii_pause_loop_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/pause_loop.vvp +faster > $(RGMII_BUILD)/pause_loop_faster.log
	grep -q '^PASS' $(RGMII_BUILD)/pause_loop_faster.log
	vvp -n $(RGMII_BUILD)/pause_loop.vvp +slower > $(RGMII_BUILD)/pause_loop_slower.log
	grep -q '^PASS' $(RGMII_BUILD)/pause_loop_slower.log
	mkdir -p $(RGMII_BUILD)/planted
	sed 's/localparam LOOP_BYTES     = 24;/localparam LOOP_BYTES     = 0;/' \
	    rtl/shell/rgmii_port.v > $(RGMII_BUILD)/planted/rgmii_port.v
	! cmp -s rtl/shell/rgmii_port.v $(RGMII_BUILD)/planted/rgmii_port.v
	iverilog -g2005 -o $(RGMII_BUILD)/planted/pause_loop.vvp -s rgmii_pause_loop_tb \
	    tests/unit/rgmii/rgmii_pause_loop_tb.v $(RGMII_MODELS) \
	    $(subst rtl/shell/rgmii_port.v,$(RGMII_BUILD)/planted/rgmii_port.v,$(RGMII_RTL))
	vvp -n $(RGMII_BUILD)/planted/pause_loop.vvp +faster > $(RGMII_BUILD)/planted/pause_loop_faster.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/pause_loop_faster.log; then \
	    echo "rgmii PAUSE loop: planted fault not caught"; exit 1; \
	else echo "rgmii PAUSE loop: planted fault caught"; fi
	sed 's/~(deletable & (write_fill > HALF))/~(1'"'"'b0)/' \
	    rtl/shell/rgmii_rx_elastic.v > $(RGMII_BUILD)/planted/rgmii_rx_elastic.v
	! cmp -s rtl/shell/rgmii_rx_elastic.v $(RGMII_BUILD)/planted/rgmii_rx_elastic.v
	iverilog -g2005 -o $(RGMII_BUILD)/planted/drift.vvp -s rgmii_drift_tb \
	    tests/unit/rgmii/rgmii_drift_tb.v $(RGMII_MODELS) \
	    $(subst rtl/shell/rgmii_rx_elastic.v,$(RGMII_BUILD)/planted/rgmii_rx_elastic.v,$(RGMII_RTL))
	vvp -n $(RGMII_BUILD)/planted/drift.vvp +faster > $(RGMII_BUILD)/planted/drift_faster.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/drift_faster.log; then \
	    echo "rgmii drift: planted fault not caught"; exit 1; \
	else echo "rgmii drift: planted fault caught"; fi
	iverilog -g2005 -o $(RGMII_BUILD)/pll_loss.vvp -s rgmii_pll_loss_tb \
	    tests/unit/rgmii/rgmii_pll_loss_tb.v rtl/shell/reset_controller.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/pll_loss.vvp > $(RGMII_BUILD)/pll_loss.log
	grep -q '^PASS' $(RGMII_BUILD)/pll_loss.log
	sed 's/ | {8{!main_stable}};/;/' rtl/shell/reset_controller.v > $(RGMII_BUILD)/planted/reset_controller.v
	! cmp -s rtl/shell/reset_controller.v $(RGMII_BUILD)/planted/reset_controller.v
	iverilog -g2005 -o $(RGMII_BUILD)/planted/pll_loss.vvp -s rgmii_pll_loss_tb \
	    tests/unit/rgmii/rgmii_pll_loss_tb.v $(RGMII_BUILD)/planted/reset_controller.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/planted/pll_loss.vvp > $(RGMII_BUILD)/planted/pll_loss.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/pll_loss.log; then \
	    echo "rgmii PLL loss: planted fault not caught"; exit 1; \
	else echo "rgmii PLL loss: planted fault caught"; fi
	iverilog -g2005 -o $(RGMII_BUILD)/outer_release.vvp -s rgmii_outer_release_tb \
	    tests/unit/rgmii/rgmii_outer_release_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/outer_release.vvp > $(RGMII_BUILD)/outer_release.log
	grep -q '^PASS' $(RGMII_BUILD)/outer_release.log
	sed 's/phase_cycles\[0\]  = 30;   expect_drops\[0\]  = 2;/phase_cycles[0]  = 30;   expect_drops[0]  = 1;/' \
	    tests/unit/rgmii/rgmii_outer_release_tb.v > $(RGMII_BUILD)/planted/rgmii_outer_release_tb.v
	! cmp -s tests/unit/rgmii/rgmii_outer_release_tb.v $(RGMII_BUILD)/planted/rgmii_outer_release_tb.v
	iverilog -g2005 -o $(RGMII_BUILD)/planted/outer_release.vvp -s rgmii_outer_release_tb \
	    $(RGMII_BUILD)/planted/rgmii_outer_release_tb.v $(RGMII_RTL) $(RGMII_MODELS)
	vvp -n $(RGMII_BUILD)/planted/outer_release.vvp +phases=1 > $(RGMII_BUILD)/planted/outer_release.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/outer_release.log; then \
	    echo "rgmii outer release: expected drop count off by one not caught"; exit 1; \
	else echo "rgmii outer release: expected drop count off by one caught"; fi
	iverilog -g2005 -o $(RGMII_BUILD)/cycle_timer.vvp -s cycle_timer_tb \
	    tests/unit/rgmii/cycle_timer_tb.v rtl/shell/cycle_timer.v
	vvp -n $(RGMII_BUILD)/cycle_timer.vvp > $(RGMII_BUILD)/cycle_timer.log
	grep -q '^PASS' $(RGMII_BUILD)/cycle_timer.log
	iverilog -g2005 -DPLANTED_OFF_BY_ONE -o $(RGMII_BUILD)/planted/cycle_timer.vvp -s cycle_timer_tb \
	    tests/unit/rgmii/cycle_timer_tb.v rtl/shell/cycle_timer.v
	vvp -n $(RGMII_BUILD)/planted/cycle_timer.vvp > $(RGMII_BUILD)/planted/cycle_timer.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/cycle_timer.log; then \
	    echo "cycle timer: expected length off by one not caught"; exit 1; \
	else echo "cycle timer: expected length off by one caught"; fi
	# Transmit MAC in lockstep with its version before the PAUSE byte lookup
	# was registered, and a changed PAUSE constant that must be caught
	mkdir -p $(RGMII_BUILD)/lockstep
	git show 1ee3c29:rtl/shell/rgmii_tx_mac.v > $(RGMII_BUILD)/lockstep/rgmii_tx_mac_1ee3c29.v
	sed 's/^module rgmii_tx_mac (/module rgmii_tx_mac_previous (/' \
	    $(RGMII_BUILD)/lockstep/rgmii_tx_mac_1ee3c29.v > $(RGMII_BUILD)/lockstep/rgmii_tx_mac_previous.v
	! cmp -s $(RGMII_BUILD)/lockstep/rgmii_tx_mac_1ee3c29.v $(RGMII_BUILD)/lockstep/rgmii_tx_mac_previous.v
	grep -q '^module rgmii_tx_mac_previous (' $(RGMII_BUILD)/lockstep/rgmii_tx_mac_previous.v
	iverilog -g2005 -o $(RGMII_BUILD)/lockstep/tx_mac_lockstep.vvp -s tx_mac_lockstep_tb \
	    tests/unit/rgmii/tx_mac_lockstep_tb.v rtl/shell/rgmii_tx_mac.v \
	    $(RGMII_BUILD)/lockstep/rgmii_tx_mac_previous.v rtl/shell/crc32_d8.v
	vvp -n $(RGMII_BUILD)/lockstep/tx_mac_lockstep.vvp > $(RGMII_BUILD)/lockstep/tx_mac_lockstep.log
	grep -q '^PASS' $(RGMII_BUILD)/lockstep/tx_mac_lockstep.log
	sed 's/= 8'"'"'hC2;/= 8'"'"'hC3;/' rtl/shell/rgmii_tx_mac.v > $(RGMII_BUILD)/planted/rgmii_tx_mac.v
	! cmp -s rtl/shell/rgmii_tx_mac.v $(RGMII_BUILD)/planted/rgmii_tx_mac.v
	iverilog -g2005 -o $(RGMII_BUILD)/planted/tx_mac_lockstep.vvp -s tx_mac_lockstep_tb \
	    tests/unit/rgmii/tx_mac_lockstep_tb.v $(RGMII_BUILD)/planted/rgmii_tx_mac.v \
	    $(RGMII_BUILD)/lockstep/rgmii_tx_mac_previous.v rtl/shell/crc32_d8.v
	vvp -n $(RGMII_BUILD)/planted/tx_mac_lockstep.vvp > $(RGMII_BUILD)/planted/tx_mac_lockstep.log
	if grep -q '^PASS' $(RGMII_BUILD)/planted/tx_mac_lockstep.log; then \
	    echo "tx MAC lockstep: planted fault not caught"; exit 1; \
	else echo "tx MAC lockstep: planted fault caught"; fi

# The ports have no I/O cells out of context, so fabric registers stand in
# for the DDR and delay cells (IO_REGISTERS 0).
$(RGMII_BUILD)/ooc_%.json: $(RGMII_RTL)
	mkdir -p $(RGMII_BUILD)
	yosys -q -l $(RGMII_BUILD)/synth_$*.log -p "read_verilog $(RGMII_RTL); \
	    chparam -set IO_REGISTERS 0 rgmii_io; \
	    chparam -set MAX_FRAME $(if $(filter outer,$*),2098,1518) \
	            -set RX_FIFO_BYTES $(if $(filter outer,$*),2048,4096) rgmii_port; \
	    synth_ecp5 -nowidelut -top rgmii_port -json $@; \
	    tee -q -o $(RGMII_BUILD)/stat_$*.txt stat"

$(RGMII_BUILD)/report_%.json: $(RGMII_BUILD)/ooc_%.json
	OOC_UNIT=rgmii_port nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --json $< --pre-pack flow/ooc_clocks.py --placer static --seed $(RGMII_SEED) \
	    --report $@ --detailed-timing-report --write $(RGMII_BUILD)/routed_$*.json \
	    --log $(RGMII_BUILD)/nextpnr_$*.log -q

ooc-rgmii: $(RGMII_BUILD)/report_inner.json $(RGMII_BUILD)/report_outer.json
	for variant in inner outer; do \
	    python3 flow/check_timing.py --report $(RGMII_BUILD)/report_$$variant.json \
	        --routed $(RGMII_BUILD)/routed_$$variant.json \
	        --log $(RGMII_BUILD)/nextpnr_$$variant.log \
	        $(RGMII_CLOCKS) \
	        --summary $(RGMII_BUILD)/timing_$$variant.txt || exit 1; \
	done
