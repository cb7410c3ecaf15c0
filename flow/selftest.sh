#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# selftest.sh  Flow checkers on known-good and known-bad inputs
# ---------------------------------------------------------------------------

cd "$(dirname "$0")/.." || exit 1
cases=tests/cases/flow
passed=0
failed=0

expect() {
    local wanted=$1 name=$2
    shift 2
    "$@" >/dev/null 2>&1
    local status=$?
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name"
        passed=$((passed + 1))
    else
        echo "WRONG $name (expected $wanted, exit $status)"
        failed=$((failed + 1))
    fi
}

# Timing checker
timing() {
    local report=$1
    shift
    python3 flow/check_timing.py --report "$cases/$report" --lpf $cases/timing.lpf --routed $cases/routed.json \
        --log $cases/nextpnr_hold_none.txt "$@"
}
agreed=(--log $cases/nextpnr_hold_two.txt)
expect pass timing_good             timing timing_good.json
expect fail timing_setup_fail       timing timing_setup_fail.json
expect fail timing_missing_clock    timing timing_missing_clock.json
expect fail timing_hold_fail        timing timing_hold_fail.json "${agreed[@]}"
expect fail timing_ram_address      timing timing_ram_address.json
expect pass timing_ram_address_margin timing timing_ram_address_margin.json
expect fail timing_ram_write_enable timing timing_ram_write_enable.json "${agreed[@]}"
expect fail timing_nextpnr_hold     timing timing_good.json "${agreed[@]}"
expect fail timing_no_log           timing timing_good.json --log $cases/absent.log
expect fail timing_truncated        timing timing_truncated.json
expect fail timing_no_routed        python3 flow/check_timing.py --report $cases/timing_good.json --lpf $cases/timing.lpf \
                                        --log $cases/nextpnr_hold_none.txt
expect fail timing_no_report        python3 flow/check_timing.py --report $cases/absent.json --lpf $cases/timing.lpf --routed $cases/routed.json

# Global networks of the routed netlist
networks() {
    python3 flow/check_timing.py --report $cases/timing_good.json --lpf $cases/timing.lpf --routed "$cases/$1" \
        --log $cases/nextpnr_hold_none.txt
}
expect fail networks_general_clock    networks routed_general.json
expect fail networks_unrouted_global  networks routed_unrouted_global.json
expect fail networks_block_ram_high   networks routed_high_network.json

# Global network replay of the floorplan on a small design
replay() {
    local netlist=/tmp/global_networks_$$_$1.json
    shift
    TMPDIR=/tmp yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
        read_verilog $* $cases/global_networks.v rtl/shell/clock_plant.v; \
        synth_ecp5 -nowidelut -top global_networks; write_json $netlist" &&
    FLOORPLAN=networks nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $netlist \
        --lpf constraints/shoal_top.lpf --run $cases/replay_networks.py -q
}
expect pass networks_replay_plant    replay plant
expect fail networks_replay_starved  replay starved -DSTARVED
expect fail networks_replay_promoted replay promoted -DPROMOTED
rm -f /tmp/global_networks_$$_*.json

# Clock constraints of a routing run that reads a placed netlist
# (flow/route_clocks.py): the test design is placed once, then routed with
# the script and each LPF, and once without the script, which takes the
# clock at nextpnr's default of 12 MHz
rc_dir=/tmp/route_clocks_$$
rc_place() {
    mkdir -p $rc_dir &&
    TMPDIR=/tmp yosys -q -p "read_verilog $cases/route_clocks.v; synth_ecp5 -nowidelut -top route_clocks; \
        write_json $rc_dir/design.json" &&
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $rc_dir/design.json --lpf $cases/route_clocks_good.lpf \
        --no-route --write $rc_dir/placed.json -q --log $rc_dir/place.log
}
rc_route() {
    local lpf=$1 script=$2
    rm -f $rc_dir/report.json
    ROUTE_LPF=$cases/$lpf nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $rc_dir/placed.json \
        --no-pack --no-place $script --report $rc_dir/report.json -q --log $rc_dir/route.log &&
    python3 $cases/route_clocks_check.py $rc_dir/report.json 50
}
expect pass route_clocks_place    rc_place
expect pass route_clocks_good     rc_route route_clocks_good.lpf "--pre-route flow/route_clocks.py"
expect fail route_clocks_none     rc_route route_clocks_good.lpf ""
expect fail route_clocks_missing  rc_route route_clocks_missing.lpf "--pre-route flow/route_clocks.py"
expect fail route_clocks_no_freq  rc_route route_clocks_none.lpf "--pre-route flow/route_clocks.py"
rm -rf $rc_dir

# Clock buffer order of the routing copy (flow/route_settings.py): the
# buffer with a logic load must come first in descending name order; the
# input netlist itself has the other order
rs_route() {
    python3 flow/route_settings.py --timing on $cases/route_settings_buffers.json /tmp/route_settings_$$.json &&
    python3 $cases/route_settings_check.py /tmp/route_settings_$$.json
}
expect pass route_settings_order     rs_route
expect fail route_settings_unordered python3 $cases/route_settings_check.py $cases/route_settings_buffers.json
rm -f /tmp/route_settings_$$.json

# Crossing checker
crossings() {
    python3 flow/check_crossings.py --report "$cases/$1" --routed $cases/crossing_routed.json \
        --route-delays "$cases/${2:-crossing_route_delays.json}" --plan $cases/crossing_plan.rst
}
expect pass crossings_good       crossings crossings_good.json
expect fail crossings_over_bound crossings crossings_over_bound.json
expect fail crossings_unlisted   crossings crossings_unlisted.json
expect fail crossings_unmeasured crossings crossings_unmeasured.json
expect fail crossings_no_plan    python3 flow/check_crossings.py --report $cases/crossings_good.json \
    --routed $cases/crossing_routed.json --route-delays $cases/crossing_route_delays.json --plan $cases/absent.rst

# Crossing checker, launch clocks, RAM and synchronizer stages
expect fail crossings_shared_unlisted crossings crossings_shared_unlisted.json
expect fail crossings_ram_write_late  crossings crossings_ram_write_late.json
expect fail crossings_ram_read_late   crossings crossings_good.json crossing_route_delays_slow_read.json
expect fail crossings_ram_write_hold  crossings crossings_ram_write_hold.json
expect fail crossings_slow_stage      crossings crossings_slow_stage.json
expect fail crossings_no_routed       python3 flow/check_crossings.py --report $cases/crossings_good.json \
    --routed $cases/absent.json --route-delays $cases/crossing_route_delays.json --plan $cases/crossing_plan.rst
expect fail crossings_no_delays       python3 flow/check_crossings.py --report $cases/crossings_good.json \
    --routed $cases/crossing_routed.json --route-delays $cases/absent.json --plan $cases/crossing_plan.rst
expect fail crossings_no_ram_table    python3 flow/check_crossings.py --report $cases/crossings_good.json \
    --routed $cases/crossing_routed.json --route-delays $cases/crossing_route_delays.json --plan $cases/timing.lpf

# Crossing checker, two-flop releases found in the netlist: each must fail
# for its own reason
release() {
    local reason=$1 text status
    shift
    text=$(python3 flow/check_crossings.py --plan $cases/crossing_plan.rst "$@")
    status=$?
    grep -q "$reason" <<<"$text" || return 0
    return $status
}
expect fail crossings_release_unlisted   release "counter.hold_release.stage_TRELLIS_FF_Q .*FAIL listed in no synchronizer row" \
    --report $cases/crossings_release_unlisted.json --routed $cases/crossing_routed_release.json \
    --route-delays $cases/crossing_route_delays_release.json
expect fail crossings_release_unmeasured release "release.stage_TRELLIS_FF_Q .*FAIL release.reset_TRELLIS_FF_Q.M has no routed path" \
    --report $cases/crossings_release_unmeasured.json --routed $cases/crossing_routed.json \
    --route-delays $cases/crossing_route_delays.json

# Lane slack table
lanes() {
    python3 flow/lane_slack.py --report "$cases/lanes_$1_report.json" --routed "$cases/lanes_$2_routed.json" \
        --route-delays "$cases/lanes_$3_route_delays.json"
}
expect pass lanes_good           lanes good good good
expect fail lanes_missing        lanes missing missing missing
expect fail lanes_truncated      lanes truncated good good
expect fail lanes_other_delays   lanes good good other
expect fail lanes_no_routed      python3 flow/lane_slack.py --report $cases/lanes_good_report.json \
    --routed $cases/absent.json --route-delays $cases/lanes_good_route_delays.json
expect fail lanes_no_delays      python3 flow/lane_slack.py --report $cases/lanes_good_report.json \
    --routed $cases/lanes_good_routed.json --route-delays $cases/absent.json

# Release of core_reset with its network insertion
reset() {
    python3 flow/reset_recovery.py --report "$cases/reset_$1_report.json" --routed "$cases/reset_$1_routed.json" \
        --route-delays "$cases/reset_$1_route_delays.json" "${@:2}"
}
expect pass reset_good           reset good
expect fail reset_late           reset late
expect fail reset_unbuffered     reset unbuffered
expect fail reset_underreported  reset underreported
expect fail reset_reported_later reset reported_later
expect fail reset_reported_late  reset reported_late
expect fail reset_unreported     reset unreported
expect pass reset_other_path     reset other_path

# The output says how the arrivals were compared
reset_arrival_named() {
    reset good | grep -q "2 of them compared with nextpnr's arrival both ways"
}
expect pass reset_arrival_named  reset_arrival_named
expect fail reset_no_delays      python3 flow/reset_recovery.py --report $cases/reset_good_report.json \
    --routed $cases/reset_good_routed.json --route-delays $cases/absent.json

# Clock constraints against the plan
clocks() {
    python3 flow/check_clocks.py --lpf "$cases/$1" --plan $cases/crossing_plan.rst
}
expect pass clocks_good          clocks clocks_good.lpf
expect fail clocks_half          clocks clocks_half.lpf
expect fail clocks_missing       clocks clocks_missing.lpf
expect fail clocks_extra         clocks clocks_extra.lpf
expect pass clocks_committed     python3 flow/check_clocks.py

# Pin table
expect pass pins_committed       python3 scripts/gen_pins.py --check
expect fail pins_bad             python3 scripts/gen_pins.py --check --override $cases/pins_bad.txt
expect fail pins_no_database     python3 scripts/gen_pins.py --check --iodb $cases/absent.json

# Bitstream configuration
expect pass bitstream_released   python3 flow/check_bitstream.py $cases/unpacked_released.config --bank8-pios 2
expect fail bitstream_enabled    python3 flow/check_bitstream.py $cases/unpacked_port_enabled.config --bank8-pios 2
expect fail bitstream_few_pios   python3 flow/check_bitstream.py $cases/unpacked_released.config

# Release summary over the seeds
expect pass summary_met           python3 flow/release_summary.py --flow $cases/summary_met --committed 1 --seeds "1 2"
expect fail summary_missed        python3 flow/release_summary.py --flow $cases/summary_missed --committed 1 --seeds "1 2"
expect fail summary_stopped       python3 flow/release_summary.py --flow $cases/summary_stopped --committed 1 --seeds "1 2"

# A stopped seed is reported without the placer's clock estimates
stopped_seed() {
    local text
    text=$(python3 flow/release_summary.py --flow $cases/summary_stopped --committed 1 --seeds "1 2" --limit "the 2h")
    grep -q "FAIL    routing stopped at the 2h time limit, no routed result" <<<"$text" && ! grep -q "49.37" <<<"$text"
}
expect pass summary_stopped_no_figures stopped_seed

# Release steps stopped by their limit fail and give no figures, and no
# process of theirs is left
stopped_step() {
    local logs=/tmp/run_steps_$$ pid_file=/tmp/run_steps_$$.pid text status pid start=$SECONDS
    rm -f $pid_file
    text=$(STEP_PID_FILE=$pid_file python3 ${RUN_STEPS:-scripts/run_steps.py} \
        --makefile $cases/steps.mk --logs $logs quick "$@")
    status=$?
    # A stopped step returns within the kill waits, well before its sleep of
    # 200 s ends by itself
    [ $((SECONDS - start)) -lt 100 ] || return 1
    rm -rf $logs
    pid=$(cat $pid_file 2>/dev/null)
    rm -f $pid_file
    [ $status -ne 0 ] && grep -q "STOPPED at its limit of 2 s" <<<"$text" && ! grep -q "47 of 58" <<<"$text" &&
        [ -n "$pid" ] && ! kill -0 "$pid" 2>/dev/null
}
expect pass steps_stopped          stopped_step slow@2
expect pass steps_stopped_serial   stopped_step slow@2:serial
expect pass steps_within_limit     python3 scripts/run_steps.py --makefile $cases/steps.mk --logs /tmp/run_steps_$$ quick@60
expect fail steps_no_limit_value   python3 scripts/run_steps.py --makefile $cases/steps.mk --logs /tmp/run_steps_$$ quick@
rm -rf /tmp/run_steps_$$

# Unit sizes against release 1.0
units() {
    python3 flow/unit_compare.py $cases/units_before.txt "$cases/units_$1.txt"
}
expect pass units_tenth            units after_good
expect fail units_over_tenth       units after_grown
expect fail units_no_counters      units after_no_counters
expect fail units_old_report       units no_instances
expect fail units_absent           units absent

# Router settings
route_untimed() {
    python3 flow/route_settings.py --timing $1 $cases/netlist_placed.json /tmp/route_settings_$$.json &&
    python3 -c 'import json, sys; settings = json.load(open(sys.argv[1]))["modules"]["shoal_top"]["settings"]
sys.exit(0 if int(settings["timing_driven"], 2) == 0 and "router2/currCongWeightMult" in settings
         and settings.get("router2/bbMargin/x") == settings.get("router2/bbMargin/y") == "8" else 1)' /tmp/route_settings_$$.json
}
expect pass route_settings_untimed   route_untimed off
expect fail route_settings_timed     route_untimed on
expect fail route_settings_unplaced  python3 flow/route_settings.py --timing off $cases/netlist_top.json /tmp/route_settings_$$.json
expect fail route_settings_no_top    python3 flow/route_settings.py --timing off $cases/netlist_no_top.json /tmp/route_settings_$$.json
expect fail route_settings_no_choice python3 flow/route_settings.py $cases/netlist_placed.json /tmp/route_settings_$$.json
expect fail route_settings_absent    python3 flow/route_settings.py --timing off $cases/absent.json /tmp/route_settings_$$.json
rm -f /tmp/route_settings_$$.json

# LUT input permutations of a routed netlist against the slice modes
lutperm() {
    python3 flow/check_lutperm.py "$cases/$1"
}
expect pass lutperm_good          lutperm lutperm_good.json
expect fail lutperm_ram           lutperm lutperm_ram.json
expect fail lutperm_carry_cross   lutperm lutperm_carry_cross.json
expect fail lutperm_empty_slice   lutperm lutperm_empty_slice.json
expect fail lutperm_unrouted      lutperm lutperm_unrouted.json
expect fail lutperm_malformed     lutperm lutperm_malformed.json
expect fail lutperm_unplaced      lutperm lutperm_unplaced.json
expect fail lutperm_absent        lutperm absent.json

# LUT mapping equivalence in a synthesis log
mapping() {
    python3 flow/check_mapping.py "$cases/$1"
}
expect pass mapping_good            mapping mapping_good.txt
expect fail mapping_not_equivalent  mapping mapping_not_equivalent.txt
expect fail mapping_unanswered      mapping mapping_unanswered.txt
expect fail mapping_unfinished      mapping mapping_unfinished.txt
expect fail mapping_no_check        mapping mapping_no_check.txt
expect fail mapping_absent          mapping absent.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
