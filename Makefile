# ---------------------------------------------------------------------------
# Makefile  Lint, synthesis and implementation of shoal_top
# ---------------------------------------------------------------------------

TOP        := shoal_top
LPF        := constraints/shoal_top.lpf
FLOW       := build/flow
OOC        := build/ooc
DEVICE     := --85k --package CABGA381 --speed 8

# Committed seed first, then three others, the first three of 1 to 4 that
# are not the committed seed
SEED          ?= $(shell cat flow/seed)
RELEASE_SEEDS := $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4))
JOBS          ?= 2

# FLOORPLAN=off places without the classifier anchors and FLOORPLAN=lanes adds
# decap lane regions, for diagnostic runs only
FLOORPLAN ?= on
# The static placer packs the inner port bridges and classifiers against the
# left edge, where router2 kept about 1,000 overused wires; HeAP spreads them
# and the same netlist routes (record 2026-12-22-heap-placer)
PLACER    ?= heap
# At HeAP's default timing weight of 10, cells of one port bridge or lane
# were spread up to 60 columns apart and tx_clk failed on single long hops;
# at 25 seeds 1, 3 and 4 met every clock (record 2026-12-22-heap-timing-weight)
PLACER_OPTIONS ?= $(if $(filter heap,$(PLACER)),--placer-heap-timingweight 25)
ROUTER    ?= router2
# router2's default weights let its overuse grow again after about 20
# iterations on the full design; the alternate weights keep it falling, and
# flow/route_settings.py sets how their congestion weight changes
ROUTER_OPTIONS := $(if $(filter router2,$(ROUTER)),--router2-alt-weights)
# Placement and routing run as two nextpnr processes, so that one placement
# can be routed again with other router settings. ROUTE_TIMING=off routes the
# timing-driven placement with congestion and delay costs alone, without
# router2's scaling of an arc's congestion cost by one minus the square of
# its criticality. Untimed routing of four placements of 92532dc fell faster
# but turned at the same overuse as timed routing (record
# 2026-12-24-two-process-route), so routing stays timing-driven.
ROUTE_TIMING ?= on
# A placement whose block-RAM overlap stops falling never ends (seed 2 of
# commit c3a8c72), so every run is stopped and failed after this limit
PNR_TIME_LIMIT ?= 3h
ROUTE_TIME_LIMIT ?= $(PNR_TIME_LIMIT)
# In the release, placement is stopped after 90 minutes and routing after
# 40. Seed 3 of 9a39af6 took 53 minutes to place and 15 to route on a
# machine with three other jobs (record 2026-12-25-release-1.1), and a seed
# whose placer stalls or whose router does not converge must not hold up
# the release checks behind it. The release step's own limit (tests/ci.mk)
# bounds synthesis and both runs together.
RELEASE_PNR_TIME_LIMIT   ?= 90m
RELEASE_ROUTE_TIME_LIMIT ?= 40m

SOURCES     := $(shell python3 flow/sources.py 2>/dev/null)
SIM_SOURCES := $(shell python3 flow/sources.py --sim 2>/dev/null)
YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -n 1)

.PHONY: all help lint pins synth units units-compare pack pnr release-pnr bitstream release-bitstream ooc flow-test check-constraints clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(FLOW)/seed%/inputs.hash $(FLOW)/seed%/placed.json $(FLOW)/seed%/route.hash $(FLOW)/seed%/report.json $(FLOW)/seed%/timing.ok

all: lint synth units pack

help:
	@echo "make lint | synth | units | pack | pnr [SEED=n] | release-pnr | bitstream | ooc UNIT=name | flow-test"

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

pins:
	python3 scripts/gen_pins.py --check

lint: pins
	@python3 flow/sources.py --sim >/dev/null
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP) flow/lint.vlt $(SIM_SOURCES)
	yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_verilog $(SOURCES); hierarchy -check -top $(TOP)"
	yosys -q -p "read_slang --top $(TOP) --empty-blackboxes flow/slang_cells.v $(filter-out sim/ecp5/EHXPLLL.v,$(wildcard sim/ecp5/*.v)) $(SOURCES)"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(FLOW)/synth.hash: FORCE
	@python3 flow/stamp.py $@ --text "$(YOSYS_VERSION) $(SOURCES)" $(SOURCES) flow/synth.tcl flow/map_luts.tcl flow/check_mapping.py

$(FLOW)/units.hash: FORCE
	@python3 flow/stamp.py $@ --text "$(YOSYS_VERSION) $(SOURCES)" $(SOURCES) flow/synth_units.tcl flow/map_luts.tcl flow/check_mapping.py

$(FLOW)/$(TOP).json: $(FLOW)/synth.hash
	@python3 flow/sources.py >/dev/null
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FLOW) SYNTH_SOURCES="$(SOURCES)" \
	    yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl
	python3 flow/check_mapping.py $(FLOW)/synth.log --summary $(FLOW)/mapping.txt || { rm -f $@; exit 1; }

$(FLOW)/units.txt: $(FLOW)/units.hash
	@python3 flow/sources.py >/dev/null
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FLOW) SYNTH_SOURCES="$(SOURCES)" \
	    yosys -q -l $(FLOW)/synth_units.log -c flow/synth_units.tcl
	python3 flow/check_mapping.py $(FLOW)/synth_units.log
	python3 flow/unit_report.py $(FLOW)/hierarchy_stat.json > $@.new
	mv $@.new $@

synth: $(FLOW)/$(TOP).json
	grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD" $(FLOW)/flat_stat.txt

units: $(FLOW)/units.txt
	cat $(FLOW)/units.txt

# Unit sizes against release 1.0, whose sources are taken from git and
# synthesized with the scripts and tools of this checkout
UNITS_BASELINE ?= 918af37
BASELINE       := $(FLOW)/units-$(UNITS_BASELINE)

$(BASELINE)/units.hash: FORCE
	@python3 flow/stamp.py $@ --text "$(YOSYS_VERSION) $(UNITS_BASELINE)" flow/synth_units.tcl flow/map_luts.tcl flow/check_mapping.py flow/unit_report.py

$(BASELINE)/units.txt: $(BASELINE)/units.hash
	rm -rf $(BASELINE)/tree && mkdir -p $(BASELINE)/tree
	git archive -o $(BASELINE)/tree.tar $(UNITS_BASELINE) rtl flow/sources.py
	tar -xf $(BASELINE)/tree.tar -C $(BASELINE)/tree
	cd $(BASELINE)/tree && SYNTH_TOP=$(TOP) SYNTH_OUT=.. SYNTH_SOURCES="$$(python3 flow/sources.py)" \
	    yosys -q -l ../synth_units.log -c $(CURDIR)/flow/synth_units.tcl
	python3 flow/check_mapping.py $(BASELINE)/synth_units.log
	python3 flow/unit_report.py $(BASELINE)/hierarchy_stat.json > $@.new
	mv $@.new $@

units-compare: $(FLOW)/units.txt $(BASELINE)/units.txt
	python3 flow/unit_compare.py $(BASELINE)/units.txt $(FLOW)/units.txt --before-name $(UNITS_BASELINE) \
	    --after-name "$$(git rev-parse --short HEAD)" --output $(FLOW)/units_compare.txt

# ---------------------------------------------------------------------------
# Packing check
# ---------------------------------------------------------------------------

$(FLOW)/pack/inputs.hash: $(FLOW)/$(TOP).json FORCE
	@python3 flow/stamp.py $@ --text "$(NEXTPNR_VERSION)" $(FLOW)/$(TOP).json $(LPF)

$(FLOW)/pack/report.json: $(FLOW)/pack/inputs.hash
	nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$(TOP).json --lpf $(LPF) --pack-only \
	    --report $@ --log $(FLOW)/pack/nextpnr.log -q

pack: $(FLOW)/pack/report.json
	python3 flow/utilization.py $<

# ---------------------------------------------------------------------------
# Place and route, one folder per seed
# ---------------------------------------------------------------------------

$(FLOW)/seed%/inputs.hash: $(FLOW)/$(TOP).json FORCE
	@python3 flow/stamp.py $@ --text "seed $* floorplan $(FLOORPLAN) placer $(PLACER) $(PLACER_OPTIONS) $(ROUTER) $(ROUTER_OPTIONS) $(NEXTPNR_VERSION)" \
	    $(FLOW)/$(TOP).json $(LPF) flow/floorplan.py

# The routing run is redone when the placement or a routing input changes
$(FLOW)/seed%/route.hash: $(FLOW)/seed%/placed.json FORCE
	@python3 flow/stamp.py $@ --text "seed $* $(ROUTER) $(ROUTER_OPTIONS) route timing $(ROUTE_TIMING) $(NEXTPNR_VERSION)" \
	    $(FLOW)/seed$*/placed.json $(LPF) flow/route_settings.py flow/route_clocks.py flow/lut_rules.py

# Placement writes the placed netlist; routing reads a copy of it with the
# router settings of flow/route_settings.py (ROUTE_TIMING above). The routing
# run does not pack, so flow/route_clocks.py applies the LPF's clock
# constraints again; without it nextpnr timed every clock of the routed
# design at its default of 12 MHz. router2 weighs an arc by its delay
# against its clock pair's longest path, not by the period, so a placement
# of seed 1 routed the same wires in every iteration with and without it
# (record 2026-12-24-lut-mapping).
$(FLOW)/seed%/placed.json: $(FLOW)/seed%/inputs.hash
	rm -f $(FLOW)/seed$*/placed.json $(FLOW)/seed$*/place.log
	FLOORPLAN=$(FLOORPLAN) FLOORPLAN_RECORD=$(FLOW)/seed$*/floorplan.txt \
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$(TOP).json --lpf $(LPF) \
	    --placer $(PLACER) $(PLACER_OPTIONS) --router $(ROUTER) $(ROUTER_OPTIONS) --seed $* --pre-place flow/floorplan.py --no-route \
	    --write $(FLOW)/seed$*/placed.json.new --log $(FLOW)/seed$*/place.log -q
	mv $(FLOW)/seed$*/placed.json.new $@

# nextpnr exits 1 on a timing or hold error after writing the routed design,
# so a completed run keeps its report and the checks of timing.ok still run
# and fail it. Any other failure stops here.
$(FLOW)/seed%/report.json: $(FLOW)/seed%/route.hash
	rm -f $(FLOW)/seed$*/timing.ok $(FLOW)/seed$*/timing.txt $(FLOW)/seed$*/crossings.txt $(FLOW)/seed$*/lanes.txt \
	    $(FLOW)/seed$*/lanes.rst $(FLOW)/seed$*/reset.txt $(FLOW)/seed$*/lutperm.txt $(FLOW)/seed$*/route_delays.json $(FLOW)/seed$*/routed.json \
	    $(FLOW)/seed$*/$(TOP).config $(FLOW)/seed$*/nextpnr.status $(FLOW)/seed$*/failed_report.json $@
	python3 flow/route_settings.py --timing $(ROUTE_TIMING) $(FLOW)/seed$*/placed.json $(FLOW)/seed$*/$(TOP)_route.json
	status=0; \
	ROUTE_LPF=$(LPF) timeout $(ROUTE_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(FLOW)/seed$*/$(TOP)_route.json --lpf $(LPF) \
	    --no-pack --no-place --pre-route flow/route_clocks.py --pre-route flow/lut_rules.py \
	    --router $(ROUTER) $(ROUTER_OPTIONS) --seed $* \
	    --report $@ --detailed-timing-report --write $(FLOW)/seed$*/routed.json \
	    --textcfg $(FLOW)/seed$*/$(TOP).config --log $(FLOW)/seed$*/nextpnr.log -q || status=$$?; \
	echo $$status > $(FLOW)/seed$*/nextpnr.status; \
	if [ $$status -ne 0 ]; then \
	    cp $@ $(FLOW)/seed$*/failed_report.json 2>/dev/null; \
	    if [ $$status -eq 1 ] && [ -s $@ ] && [ -s $(FLOW)/seed$*/routed.json ] && \
	       [ -s $(FLOW)/seed$*/$(TOP).config ] && grep -q 'Program finished normally' $(FLOW)/seed$*/nextpnr.log; then \
	        echo "pnr seed $*: nextpnr reported errors on a routed design, checks follow"; \
	    else rm -f $@; exit 1; fi; \
	fi

$(FLOW)/seed%/timing.ok: $(FLOW)/seed%/report.json
	python3 flow/placement_map.py $(FLOW)/seed$*/routed.json $(FLOW)/seed$*/placement.png \
	    --floorplan $(FLOW)/seed$*/floorplan.txt
	ROUTE_DELAYS=$(FLOW)/seed$*/route_delays.json nextpnr-ecp5 $(DEVICE) --json $(FLOW)/seed$*/routed.json \
	    --run flow/route_delays.py -q
	status=0; \
	python3 flow/check_timing.py --report $< --lpf $(LPF) --routed $(FLOW)/seed$*/routed.json \
	    --summary $(FLOW)/seed$*/timing.txt || status=1; \
	python3 flow/check_crossings.py --report $< --routed $(FLOW)/seed$*/routed.json \
	    --route-delays $(FLOW)/seed$*/route_delays.json --plan doc/clock_reset_plan.rst \
	    --summary $(FLOW)/seed$*/crossings.txt || status=1; \
	python3 flow/lane_slack.py --report $< --routed $(FLOW)/seed$*/routed.json \
	    --route-delays $(FLOW)/seed$*/route_delays.json --output $(FLOW)/seed$*/lanes.txt \
	    --rst $(FLOW)/seed$*/lanes.rst || status=1; \
	python3 flow/reset_recovery.py --report $< --routed $(FLOW)/seed$*/routed.json \
	    --route-delays $(FLOW)/seed$*/route_delays.json > $(FLOW)/seed$*/reset.txt || status=1; \
	python3 flow/check_lutperm.py $(FLOW)/seed$*/routed.json --summary $(FLOW)/seed$*/lutperm.txt || status=1; \
	cat $(FLOW)/seed$*/floorplan.txt $(FLOW)/seed$*/crossings.txt $(FLOW)/seed$*/lanes.txt \
	    $(FLOW)/seed$*/reset.txt $(FLOW)/seed$*/lutperm.txt >> $(FLOW)/seed$*/timing.txt; \
	if [ "$$(cat $(FLOW)/seed$*/nextpnr.status)" != 0 ]; then \
	    echo "FAIL nextpnr exited with status $$(cat $(FLOW)/seed$*/nextpnr.status)" | tee -a $(FLOW)/seed$*/timing.txt; status=1; \
	fi; \
	exit $$status
	touch $@

pnr: $(FLOW)/seed$(SEED)/timing.ok

release-pnr:
	@if [ "$(FLOORPLAN)" != on ]; then echo "release-pnr: FAIL, the release runs with the floorplan"; exit 1; fi
	-$(MAKE) --no-print-directory -k -j$(JOBS) PNR_TIME_LIMIT=$(RELEASE_PNR_TIME_LIMIT) \
	    ROUTE_TIME_LIMIT=$(RELEASE_ROUTE_TIME_LIMIT) \
	    $(foreach seed,$(RELEASE_SEEDS),$(FLOW)/seed$(seed)/timing.ok)
	python3 flow/release_summary.py --flow $(FLOW) --committed $(SEED) --seeds "$(RELEASE_SEEDS)" \
	    --limit "the $(RELEASE_ROUTE_TIME_LIMIT)" --output $(FLOW)/release_summary.txt

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------

$(FLOW)/seed%/$(TOP).bit: $(FLOW)/seed%/timing.ok
	ecppack --input $(FLOW)/seed$*/$(TOP).config --bit $@
	ecpunpack $@ $(FLOW)/seed$*/unpacked.config >/dev/null 2>&1
	python3 flow/check_bitstream.py $(FLOW)/seed$*/unpacked.config

bitstream: $(FLOW)/seed$(SEED)/$(TOP).bit

# The release packs the committed seed's routed design from release-pnr and
# fails when that seed has no met result, instead of placing it again
release-bitstream:
	@test -f $(FLOW)/seed$(SEED)/timing.ok && test -f $(FLOW)/seed$(SEED)/$(TOP).config || \
	    { echo "bitstream: FAIL, committed seed $(SEED) has no met routed result from release-pnr"; exit 1; }
	$(MAKE) --no-print-directory $(FLOW)/seed$(SEED)/$(TOP).bit

# ---------------------------------------------------------------------------
# Out-of-context unit runs
# ---------------------------------------------------------------------------

UNIT ?= decap_lane

$(OOC)/$(UNIT)/synth.hash: FORCE
	@python3 flow/stamp.py $@ --text "$(YOSYS_VERSION) $(NEXTPNR_VERSION) $(UNIT)" \
	    $(SOURCES) flow/synth_ooc.tcl flow/map_luts.tcl flow/check_mapping.py flow/ooc_clocks.py

$(OOC)/$(UNIT)/$(UNIT).json: $(OOC)/$(UNIT)/synth.hash
	SYNTH_TOP=$(UNIT) SYNTH_OUT=$(OOC)/$(UNIT) SYNTH_SOURCES="$(SOURCES)" \
	    yosys -q -l $(OOC)/$(UNIT)/synth.log -c flow/synth_ooc.tcl
	python3 flow/check_mapping.py $(OOC)/$(UNIT)/synth.log || { rm -f $@; exit 1; }

$(OOC)/$(UNIT)/report.json: $(OOC)/$(UNIT)/$(UNIT).json
	OOC_UNIT=$(UNIT) nextpnr-ecp5 $(DEVICE) --out-of-context --json $< \
	    --pre-pack flow/ooc_clocks.py --placer static --seed $(SEED) \
	    --report $@ --detailed-timing-report --write $(OOC)/$(UNIT)/routed.json \
	    --log $(OOC)/$(UNIT)/nextpnr.log -q || \
	    { cp $@ $(OOC)/$(UNIT)/failed_report.json 2>/dev/null; exit 1; }

ooc: $(OOC)/$(UNIT)/report.json
	python3 flow/check_timing.py --report $< --routed $(OOC)/$(UNIT)/routed.json \
	    $$(python3 flow/ooc_clocks.py $(UNIT)) --summary $(OOC)/$(UNIT)/timing.txt
	python3 flow/utilization.py $<

# ---------------------------------------------------------------------------
# Flow self-test on known-bad inputs
# ---------------------------------------------------------------------------

flow-test:
	bash flow/selftest.sh

check-constraints: pins flow-test
	python3 flow/check_clocks.py --lpf $(LPF) --plan doc/clock_reset_plan.rst

clean:
	rm -rf $(FLOW) $(OOC)

# ---------------------------------------------------------------------------
# Targets added by other parts of the project
# ---------------------------------------------------------------------------

-include $(wildcard tests/*.mk model/*.mk sim/*.mk doc/*.mk)
