# ---------------------------------------------------------------------------
# paths.mk  LUT levels and forbidden paths of shell units
# ---------------------------------------------------------------------------

PATHS_BUILD        := build/paths
PATHS_TX_MAC_RTL   := rtl/shell/rgmii_tx_mac.v rtl/shell/crc32_d8.v
PATHS_BRIDGE_RULES := --no-path usb_txe_n=DP16KD --no-path usb_rxf_n=DP16KD

.PHONY: test-paths

# Each unit is synthesized alone, so the levels are those of stock
# synth_ecp5 and not of the full build's LUT mapping
test-paths:
	mkdir -p $(PATHS_BUILD)/planted

# Transmit MAC
	yosys -q -l $(PATHS_BUILD)/tx_mac.log -p "read_verilog $(PATHS_TX_MAC_RTL); \
	    synth_ecp5 -nowidelut -top rgmii_tx_mac -json $(PATHS_BUILD)/tx_mac.json"
	python3 flow/logic_paths.py $(PATHS_BUILD)/tx_mac.json --top rgmii_tx_mac --levels '*=4'

# Host bridge
	yosys -q -l $(PATHS_BUILD)/host_bridge.log -p "read_verilog rtl/shell/host_bridge.v; \
	    synth_ecp5 -nowidelut -top host_bridge -json $(PATHS_BUILD)/host_bridge.json"
	python3 flow/logic_paths.py $(PATHS_BUILD)/host_bridge.json --top host_bridge $(PATHS_BRIDGE_RULES)

# Planted, PAUSE byte lookup back on the path into next_byte
	sed -e 's/case (control_step)/case (body_count[4:0])/' \
	    -e 's/next_byte   <= control_next;/next_byte   <= control_byte;/' \
	    rtl/shell/rgmii_tx_mac.v > $(PATHS_BUILD)/planted/rgmii_tx_mac.v
	! cmp -s rtl/shell/rgmii_tx_mac.v $(PATHS_BUILD)/planted/rgmii_tx_mac.v
	yosys -q -l $(PATHS_BUILD)/planted/tx_mac.log -p "read_verilog \
	    $(subst rtl/shell/rgmii_tx_mac.v,$(PATHS_BUILD)/planted/rgmii_tx_mac.v,$(PATHS_TX_MAC_RTL)); \
	    synth_ecp5 -nowidelut -top rgmii_tx_mac -json $(PATHS_BUILD)/planted/tx_mac.json"
	python3 flow/logic_paths.py $(PATHS_BUILD)/planted/tx_mac.json --top rgmii_tx_mac \
	    --levels '*=4' --levels 'next_byte*=4' > $(PATHS_BUILD)/planted/tx_mac.txt; \
	status=$$?; cat $(PATHS_BUILD)/planted/tx_mac.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  levels   next_byte\*=4 .* [0-9][0-9]* levels' \
	        $(PATHS_BUILD)/planted/tx_mac.txt; then \
	    echo "tx MAC levels: planted fault caught"; \
	else echo "tx MAC levels: planted fault not caught"; exit 1; fi

# Planted, response FIFO fetch waiting on TXE# again
	sed 's/!(next_valid && spare_valid);/(!(next_valid \&\& spare_valid) || byte_given);/' \
	    rtl/shell/host_bridge.v > $(PATHS_BUILD)/planted/host_bridge.v
	! cmp -s rtl/shell/host_bridge.v $(PATHS_BUILD)/planted/host_bridge.v
	yosys -q -l $(PATHS_BUILD)/planted/host_bridge.log -p "read_verilog $(PATHS_BUILD)/planted/host_bridge.v; \
	    synth_ecp5 -nowidelut -top host_bridge -json $(PATHS_BUILD)/planted/host_bridge.json"
	python3 flow/logic_paths.py $(PATHS_BUILD)/planted/host_bridge.json --top host_bridge \
	    $(PATHS_BRIDGE_RULES) > $(PATHS_BUILD)/planted/host_bridge.txt; \
	status=$$?; cat $(PATHS_BUILD)/planted/host_bridge.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  no-path  usb_txe_n=DP16KD .* reached' \
	        $(PATHS_BUILD)/planted/host_bridge.txt; then \
	    echo "host bridge TXE# path: planted fault caught"; \
	else echo "host bridge TXE# path: planted fault not caught"; exit 1; fi
