#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_top.py  Top-level cases: stimulus, simulation and check
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
CHECKER = ROOT / "tests" / "top" / "check_run.py"
DIRECTORY_CASES = ROOT / "tests" / "cases" / "subsystem"
TOP_CASES = ROOT / "tests" / "cases" / "top"

LINE_RATE_BYTES_PER_PS = 1.0 / 8000.0
WIRE_OVERHEAD = 4 + 8 + 12

# ---------------------------------------------------------------------------
# Case lists
# ---------------------------------------------------------------------------

# 64-byte frames at line rate into all eight ports, every one of them traced
TRACE_MINIMUM = "--seed 60 --frames %d --load 100 --minimum 64 --maximum 64 --sas 8 " \
    "--rules 8 --outer-minimum %d"

# Each case gives its stimulus (generator options, or dir:<name> for a
# directory of tests/cases/top or else tests/cases/subsystem), simulator
# plusargs, and the check that must fail when the case plants a fault (None
# when the run must pass).
SHORT = [
    # The longest cases first, so that the pool does not end on them
    ("inner_pause_headroom", "gen:inner_pause_headroom", "+honour_pause", None),
    ("inner_pause_headroom_fast", "gen:inner_pause_headroom_fast", "+honour_pause", None),
    ("slow_sa_lossless", "dir:slow_sa_lossless", "", None),
    ("smoke", "--seed 1 --frames 30 --load 50", "+usb_stall=16", None),
    ("errors_aborts_not_ip", "--seed 2 --frames 30 --load 60 --errors 10 --not-ip 5",
     "", None),
    ("drifting_clocks", "--seed 3 --frames 30 --load 90 --ppm 100", "", None),
    ("lossy_short", "--seed 4 --frames 40 --load 60 --channel lossy", "+usb_stall=7", None),
    ("outer_link_down_flush", "--seed 7 --frames 40 --load 60 --link-down 2", "", None),
    ("inner_rxc_stop_mid_frame", "--seed 13 --frames 40 --load 60 --resets 1", "", None),
    ("outer_rxc_stop_mid_frame", "--seed 16 --frames 40 --load 60 --resets 1", "", None),
    ("soft_resets_mid_traffic", "--seed 12 --frames 40 --load 60 --resets 3", "", None),
    ("sequence_top", "--seed 8 --frames 30 --load 50 --first-sequence 0xFFFFFFF8", "",
     None),
    ("sequence_zero_refused", "--seed 9 --frames 30 --load 50 --first-sequence 0", "",
     None),
    ("payload_512", "--seed 5 --frames 30 --load 50 --payload-size 512", "", None),
    ("rollback_mid_word", "--seed 10 --frames 40 --load 60 --errors 25 --sas 1", "", None),
    ("payload_512_straddle_error", "dir:payload_512_straddle_error", "", None),
    ("write_enabled_sa_refused", "dir:write_enabled_sa_refused", "", None),
    ("payload_size_504_refused", "dir:payload_size_504_refused", "", None),
    ("host_flush", "dir:host_flush", "", None),
    ("replay_far_behind", "dir:replay_far_behind", "", None),
    ("duplicate_late_replay", "dir:duplicate_late_replay", "", None),
    ("gap_timer_split_packet", "dir:gap_timer_split_packet", "", None),
    ("classifier_rules", "--seed 20 --frames 60 --load 40 --rules 8 --sas 4 --overlap-rules "
     "--no-default 2,3 --not-ip 5 --malformed 5", "", None),
    ("classifier_ipv6_minimum", "--seed 21 --frames 300 --load 100 --minimum 64 --maximum 64 "
     "--rules 16 --sas 8 --only-rule 15", "", None),
    ("encap_lockstep_minimum", "--seed 22 --frames 800 --load 100 --minimum 64 --maximum 64 "
     "--rules 8 --sas 8 --round-robin --max-encap-buffers 16", "", None),
    ("tx_reset_mid_frame", "--seed 23 --frames 40 --load 90 --tx-resets 2", "", None),
    ("beyond_window_bad_fcs", "--seed 24 --frames 40 --load 60 --sas 1 --window 4 "
     "--payload-size 512 --channel-actions pass*2;hold:6;pass*3;corrupt", "", None),
    ("late_copy_races_gap_timer", "--seed 25 --frames 120 --load 50 --sas 1 --window 15 "
     "--payload-size 512 --minimum 1018 --maximum 1018 --gap-cycles 3000 --channel-actions "
     "pass*5;hold:6;pass*19;hold:7;pass*19;hold:8;pass*19;hold:9", "", None),
    ("window15_reorder14_straddle", "--seed 26 --frames 60 --load 90 --sas 1 --window 15 "
     "--minimum 1518 --maximum 1518 --gap-cycles 40000 --channel-actions pass*10;hold:13 "
     "--no-exhaustion", "", None),
    ("exhaustion_with_gap", "--seed 27 --frames 60 --load 90 --sas 1 --window 15 "
     "--minimum 1518 --maximum 1518 --gap-cycles 40000 --channel-actions pass*10;drop",
     "", None),
    ("window_backlog", "--seed 28 --frames 14 --load 100 --sas 1 --rules 0 --window 4 "
     "--payload-size 512 --minimum 526 --maximum 526 --inner-pause 400", "", None),
    ("exhaustion_no_gap", "--seed 29 --frames 30 --load 100 --sas 1 --rules 0 --window 15 "
     "--payload-size 512 --minimum 526 --maximum 526 --inner-pause 1000 "
     "--break-before 20:60000", "", None),
    ("hold_released_on_idle", "--seed 31 --frames 40 --load 60 --sas 1 --rules 0 "
     "--channel-actions pass*2;hold:30 --break-before 20:150000", "", None),
    ("rekey_under_traffic", "--seed 30 --frames 200 --load 50 --rekey-at 30000", "", None),
    ("eviction_ninth_sa", "--seed 4 --frames 40 --load 40 --sas 9 --rules 9 --idle-cycles 20000",
     "", None),
    ("rx_reset_mid_frame", "gen:rx_reset_mid_frame", "", None),
    ("core_reset_mid_traffic", "gen:core_reset_mid_traffic", "", None),
    ("core_reset_first_cycle", "gen:core_reset_first_cycle", "", None),
    ("board_reset_mid_traffic", "gen:board_reset_mid_traffic", "", None),
    ("main_pll_unlock", "gen:main_pll_unlock", "", None),
    ("main_pll_receive_reset", "gen:main_pll_receive_reset", "", None),
    ("bridge_pll_unlock", "gen:bridge_pll_unlock", "", None),
    ("sdram_reset_mid_traffic", "gen:sdram_reset_mid_traffic", "", None),
    ("usb_reset_mid_command", "gen:usb_reset_mid_command", "", None),
    ("usb_reset_first_cycle", "gen:usb_reset_first_cycle", "", None),
    ("counter_read_each_release", "gen:counter_read_each_release", "", None),
    ("pause_obeyed", "gen:pause_obeyed", "", None),
    ("counter_forwarding", "gen:counter_forwarding", "", None),
    ("outer_rxc_loss_line_rate", "gen:outer_rxc_loss_line_rate", "", None),
    ("outer_link_loss_line_rate", "gen:outer_link_loss_line_rate", "", None),
    ("inner_rxc_loss_line_rate", "gen:inner_rxc_loss_line_rate", "", None),
    ("inner_link_loss_line_rate", "gen:inner_link_loss_line_rate", "", None),
    ("trace_line_rate_minimum", TRACE_MINIMUM % (500, 500), "", None),
    ("host_protocol", "gen:host_protocol", "", None),
    ("planted_bit_error", "--seed 1 --frames 30 --load 50", "+plant_bit_error=4",
     "outer 0"),
    ("planted_reset_transfer", "gen:usb_reset_mid_command", "+plant_reset_check=2",
     "assertions"),
    ("planted_epoch_bit_error", "gen:core_reset_mid_traffic", "+plant_bit_error=4",
     "epoch 0 outer 0"),
    ("planted_missing_clocks", "--seed 1 --frames 4 --load 50 remove:clocks.txt", "",
     "files"),
    ("planted_trace_byte", "--seed 1 --frames 10 --load 50", "+plant_trace_byte=10",
     "classify 1"),
    ("planted_trace_lost", "--seed 1 --frames 10 --load 50", "+plant_trace_lost=10",
     "trace readout"),
    ("planted_counter", "--seed 1 --frames 10 --load 50", "+plant_counter=0108", "counters"),
    ("planted_drop_counter", "--seed 1 --frames 10 --load 50", "+plant_counter=e00c",
     "drop counters trace"),
]

# Drop-reason counters and their trigger. The exhaustion cases hold every
# payload behind a paused inner transmitter, as exhaustion_no_gap does, and
# the break keeps the run going until the pause has ended.
EXHAUSTION_ONE = "--sas 1 --rules 0 --window 15 --payload-size 512 --minimum 526 " \
    "--maximum 526 --inner-pause 1000 --break-before 20:60000"
ONE_PAYLOAD_PACKETS = "--sas 1 --rules 0 --payload-size 512 --minimum 526 --maximum 526"


def each_tunnel(*entries):
    return ",".join("%d:%d:%d" % (sa + 32 * tunnel, reason, value)
                    for tunnel in range(4) for sa, reason, value in entries)


DROPS = [
    ("drop_errored_and_refusal", "--seed 29 --frames 30 --load 100 --bad-frames 25 "
     + EXHAUSTION_ONE + " --expect-drops " + each_tunnel((0, 0, 1), (128, 16, 1),
                                                         (128, 24, 1)), "", None),
    ("drop_sa_unknown", "--seed 33 --frames 130 --load 40 --sas 1 --rekey-at 8000 "
     "--outer-probe 1 --expect-zero-sas 160", "", None),
    ("drop_counters_core_release", "drop:counters_after_core_release", "", None),
    ("drop_refusal_merge_busy", "--seed 34 --frames 30 --load 100 --errors 20 "
     + EXHAUSTION_ONE, "", None),
    ("drop_trigger_decap_not_encap", "--seed 35 --frames 40 --load 60 --sas 1 "
     "--link-down-at 5:3000 --channel-actions pass*8;hold:2;dup --channel-tunnels 0 "
     "--counter-trigger start:all:0x80000:1 --expect-nonzero 32:3", "", None),
    ("drop_window_jump_32_bit", "--seed 36 --frames 30 --load 50 --sas 1 "
     "--first-sequence 0x20000 --decap-head 1", "", None),
    ("drop_trigger_one_sa", "--seed 37 --frames 30 --load 50 --sas 1 "
     "--channel-actions pass*4;dup --channel-tunnels 0 "
     "--counter-trigger stop:128:0x100000:1", "", None),
    ("drop_trigger_threshold_3", "--seed 38 --frames 40 --load 50 --sas 1 "
     "--channel-actions pass*3;dup;pass*2;dup;pass*2;dup;pass;dup --channel-tunnels 0 "
     "--counter-trigger start:128:0x100000:3", "", None),
    ("drop_trigger_every_sa_mask", "--seed 39 --frames 40 --load 50 --sas 2 "
     "--channel-actions pass*3;hold:2;pass*3;dup;pass*3;drop;pass*3;dup "
     "--counter-trigger stop:all:0x1f0000:2", "", None),
    ("drop_length_above_bound", "--seed 40 --frames 20 --load 50 " + ONE_PAYLOAD_PACKETS
     + " --channel-actions pass*4;poke:48:05dd --channel-tunnels 0 --expect-drops 128:28:1",
     "", None),
    ("drop_outer_payload_sizes", "dir:drop_outer_payload_sizes", "", None),
    ("drop_errored_subtype", "dir:drop_errored_subtype", "", None),
    ("drop_length_against_offset", "--seed 41 --frames 20 --load 50 " + ONE_PAYLOAD_PACKETS
     + " --channel-actions pass*4;poke:48:0258 --channel-tunnels 0 "
     "--expect-drops 128:27:1", "", None),
]

SHORT += DROPS

LINE_RATE = [
    ("line_rate", "--seed 101 --frames 10000 --load 100 --sas 8 --rules 8 "
                  "--idle-cycles 50000 --gap-cycles 100000 "
                  "--counter-trigger stop:all:0x1000000:1", "+max_cycles=12000000", None),
]

LOSSY = [
    ("lossy", "--seed 102 --frames 10000 --load 80 --window 8 --sas 8 --rules 8 "
              "--idle-cycles 50000 --gap-cycles 100000 --channel-period 640 "
              "--channel-actions pass*63;drop;pass*127;dup;pass*127;corrupt;"
              "pass*127;hold:6;pass*127;hold:12 --counter-trigger stop:all:0x10000:4",
     "+max_cycles=12000000", None),
]

# The first 500 frames of the lossy case. Its first dropped payload stalls an
# SA of eight with W = 8, which fills the slots (specification section 8.5),
# and a refusal must not keep the lane full after that.
LOSSY_SHORT = [
    ("lossy_first_drop", "--seed 102 --frames 500 --load 80 --window 8 --sas 8 "
                         "--rules 8 --idle-cycles 50000 --gap-cycles 100000 "
                         "--channel-period 640 --channel-actions pass*63;drop;"
                         "pass*127;dup;pass*127;corrupt;pass*127;hold:6;pass*127;"
                         "hold:12 --max-refusals 2", "+max_cycles=2000000", None),
]

# Sparse traffic with a short idle time, over two minutes, so a target of
# its own
IDLE_CLOSE = [
    ("idle_close", "--seed 6 --frames 12 --load 3 --idle-cycles 1500", "", None),
]

TRACE_LONG = [
    ("trace_line_rate_minimum_long", TRACE_MINIMUM % (5000, 5000), "", None),
]

# Tunnel counters that must read above zero on every tunnel, so that the
# case reaches the closes that it is named after
NONZERO_COUNTERS = {
    "eviction_ninth_sa": ("ENCAP_CLOSED_EVICTED",),
    "idle_close": ("ENCAP_CLOSED_IDLE",),
}

SETS = {"short": (SHORT, 1800), "line-rate": (LINE_RATE, 6 * 3600),
        "lossy": (LOSSY, 6 * 3600), "lossy-short": (LOSSY_SHORT, 3600),
        "trace-long": (TRACE_LONG, 6 * 3600), "idle-close": (IDLE_CLOSE, 1800)}


# ---------------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------------

def make_stimulus(options, work):
    """Stimulus directory of a case, with every counter added to its
    read-back list. A remove:<file> word deletes that file from the
    generated stimulus."""
    directory = write_stimulus(options, work)
    sys.path.insert(0, str(GENERATOR.parent))
    import readback_list
    readback_list.complete(directory)
    if (directory / "twin").is_dir():
        readback_list.complete(directory / "twin")
    for word in options.split():
        if word.startswith("remove:"):
            (directory / word[7:]).unlink()
    return directory


def write_stimulus(options, work):
    directory = work / "stimulus"
    if directory.exists():
        shutil.rmtree(directory)
    if options.startswith("gen:"):
        directory.mkdir(parents=True)
        sys.path.insert(0, str(GENERATOR.parent))
        import reset_cases
        reset_cases.build(options[4:], directory)
        return directory
    if options.startswith("drop:"):
        directory.mkdir(parents=True)
        sys.path.insert(0, str(GENERATOR.parent))
        import drop_cases
        drop_cases.build(options[5:], directory)
        return directory
    if options.startswith("dir:"):
        source = TOP_CASES / options[4:]
        if not source.is_dir():
            source = DIRECTORY_CASES / options[4:]
        if not source.is_dir():
            raise RuntimeError("case directory %s is missing" % source)
        shutil.copytree(source, directory)
        return directory
    words = [word for word in options.split() if not word.startswith("remove:")]
    result = subprocess.run([sys.executable, str(GENERATOR), str(directory)] + words,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("gen_stimulus failed: %s" % result.stderr.strip()[-300:])
    return directory


def run_case(case, simulator, build, timeout, extra="", netlist=False):
    name, options, plusargs, planted = case
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    capture = work / "capture"
    if capture.exists():
        shutil.rmtree(capture)
    capture.mkdir()
    try:
        stimulus = make_stimulus(options, work)
    except (RuntimeError, OSError, ValueError) as error:
        return name, False, str(error), []

    command = [str(simulator), "+stimulus=%s" % stimulus, "+capture=%s" % capture]
    command += plusargs.split() + extra.split()
    try:
        with open(work / "sim.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=work)
        simulated = result.returncode == 0
    except subprocess.TimeoutExpired:
        return name, False, "simulation ran past %d s" % timeout, []
    except OSError as error:
        return name, False, "simulator did not start: %s" % error, []
    problem = run_twin(command, stimulus, capture, timeout, work)
    if problem:
        return name, False, problem, []

    check = subprocess.run([sys.executable, str(CHECKER), "--top", str(stimulus), str(capture)],
                           capture_output=True, text=True)
    (work / "check.txt").write_text(check.stdout + check.stderr)
    lines = check.stdout.splitlines()
    summary = lines[-1] if lines else "no output from check_run.py"
    # The reset assertions read design signals, so a netlist build has none
    assertion = "info assertions not run on a netlist build" if netlist \
        else check_assertions(capture)
    lines.insert(max(0, len(lines) - 1), assertion)
    if name in NONZERO_COUNTERS:
        lines.insert(max(0, len(lines) - 1), nonzero_counters(name, capture))
    failing = [line for line in lines if line.startswith("FAIL ")]

    if planted is not None:
        caught = any(
            line.startswith("FAIL %s:" % planted) or line == "FAIL %s" % planted
            or line.startswith("FAIL %s " % planted) for line in failing)
        if caught:
            return name, True, "planted fault caught by check %s" % planted, lines
        return name, False, "planted fault not caught by check %s (%s)" % (
            planted, summary), lines

    if not simulated:
        return name, False, "simulator exit %d, %s" % (result.returncode, summary), lines
    if check.returncode != 0 or failing:
        detail = failing[0] if failing else summary
        return name, False, "%s; %s" % (summary, detail), lines
    return name, True, summary, lines


def run_twin(command, stimulus, capture, timeout, work):
    """A case whose stimulus holds twin/ is run a second time on it, into
    capture/twin, for the checker to compare the two runs."""
    twin = stimulus / "twin"
    if not twin.is_dir():
        return None
    (capture / "twin").mkdir()
    command = [command[0], "+stimulus=%s" % twin, "+capture=%s" % (capture / "twin")] + \
        command[3:]
    try:
        with open(work / "twin.log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                           cwd=work)
    except subprocess.TimeoutExpired:
        return "twin simulation ran past %d s" % timeout
    return None


def timed_case(case, simulator, build, timeout, seconds, extra, netlist):
    begin = time.monotonic()
    result = run_case(case, simulator, build, timeout, extra, netlist)
    seconds[case[0]] = time.monotonic() - begin
    return result


def shortened(options, frames):
    words = options.split()
    if "--frames" not in words or options.startswith(("gen:", "dir:", "drop:")):
        raise SystemExit("--frames applies to generator options only")
    words[words.index("--frames") + 1] = str(frames)
    return " ".join(words)


def nonzero_counters(name, capture):
    """Result line of the counters that must have counted on every tunnel."""
    values = {}
    path = capture / "counters.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
    problems = []
    for tunnel in range(4):
        for counter in NONZERO_COUNTERS[name]:
            key = "t%d.%s" % (tunnel, counter)
            try:
                if int(values[key], 0) == 0:
                    problems.append("%s = 0" % key)
            except (KeyError, ValueError):
                problems.append("%s not read back" % key)
    if problems:
        return "FAIL closes: %s" % ", ".join(problems)
    return "PASS closes"


def check_assertions(capture):
    """Result line of the reset assertions that tb_reset_watch.v writes."""
    path = capture / "assertions.txt"
    if not path.is_file():
        return "FAIL assertions: assertions.txt is missing"
    lines = path.read_text().splitlines()
    summary = [line for line in lines if line.startswith("violations ")]
    if len(summary) != 1:
        return "FAIL assertions: assertions.txt has no summary line"
    if summary[0] != "violations 0":
        first = next(line for line in lines if line.startswith("violation "))
        return "FAIL assertions: %s, first %s" % (summary[0], first)
    return "PASS assertions"


# ---------------------------------------------------------------------------
# Figures of full-length runs
# ---------------------------------------------------------------------------

def port_figures(capture, port):
    """Frames, bytes and wire load of one transmit capture. The load is taken
    between the frames at 5 % and 95 % of the run, so that the start and the
    timed closes at the end do not dilute it."""
    path = capture / ("tx%d.txt" % port)
    if not path.is_file():
        return None
    sent = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            sent.append((int(words[0]), max(len(words[1]) // 2, 60)))
    sent.sort()
    data = sum(length for _, length in sent)
    first = len(sent) // 20
    last = len(sent) - 1 - len(sent) // 20
    if last <= first:
        return len(sent), data, 0.0
    wire = sum(length + WIRE_OVERHEAD for _, length in sent[first:last])
    span_ps = sent[last][0] - sent[first][0]
    return len(sent), data, 100.0 * wire / (span_ps * LINE_RATE_BYTES_PER_PS)


def figures(build, name):
    capture = build / name / "capture"
    lines = []
    for port in range(8):
        result = port_figures(capture, port)
        if result is None:
            lines.append("port %d: no capture" % port)
            continue
        frames, data, load = result
        lines.append("port %d: %d frames, %d bytes, %.1f %% of line rate"
                     % (port, frames, data, load))
    pause = capture / "pause.txt"
    if pause.is_file():
        counts = [line.split()[1] for line in pause.read_text().splitlines() if line.strip()]
        lines.append("PAUSE frames per port: %s" % " ".join(counts))
    occupancy = capture / "occupancy.txt"
    if occupancy.is_file():
        lines.append("occupancy (maximum and mean):")
        lines += ["  " + line for line in occupancy.read_text().splitlines()]
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases.")
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("--simulator", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--plusargs", default="",
                        help="simulator plusargs added to every case")
    parser.add_argument("--netlist", action="store_true",
                        help="the simulator is built on the synthesized netlist")
    parser.add_argument("--timeout", type=int, default=None,
                        help="seconds per case, in place of the set's limit")
    parser.add_argument("--frames", type=int, default=None,
                        help="frames per inner port in place of the cases' "
                        "own, to try a long set shortened")
    arguments = parser.parse_args()

    cases, timeout = SETS[arguments.set]
    if arguments.frames is not None:
        cases = [(name, shortened(options, arguments.frames), plusargs, planted)
                 for name, options, plusargs, planted in cases]
    timeout = arguments.timeout or timeout
    if arguments.only:
        cases = [case for case in cases if case[0] in arguments.only]
    if not arguments.simulator.is_file():
        print("FAIL build: simulator %s is missing" % arguments.simulator)
        print("0 passed, %d failed" % len(cases))
        return 1
    simulator = arguments.simulator.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    import known_misses
    misses = known_misses.load()
    passed = failed = listed = 0
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(timed_case, case, simulator, build, timeout, seconds,
                               arguments.plusargs, arguments.netlist)
                   for case in cases]
        for future in futures:
            name, good, message, lines = future.result()
            bad, word = known_misses.judge("tb_top", name, good, misses)
            print("%s tb_top:%s: %s (%d s)" % (word, name, message, seconds[name]))
            if bad:
                failed += 1
            elif good:
                passed += 1
            else:
                listed += 1
            if arguments.set != "short":
                for line in figures(build, name):
                    print("    " + line)
            for line in lines:
                if line.startswith(("info rate", "info trace", "info pause")):
                    print("    " + line[5:])
    if listed:
        print("%d listed misses (tests/known_misses.txt)" % listed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
