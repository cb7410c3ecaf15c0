#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cases.py  Subsystem cases: stimulus, simulation and check
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
CHECKER = ROOT / "tests" / "top" / "check_run.py"
CASES = ROOT / "tests" / "cases" / "subsystem"

# ---------------------------------------------------------------------------
# Case lists
# ---------------------------------------------------------------------------

# Generated cases give the generator options. Directory cases are read from
# tests/cases/subsystem/<name>.
SHORT = [
    ("smoke", "--seed 1 --frames 40 --load 50"),
    ("smoke_errors", "--seed 2 --frames 40 --load 60 --errors 10 --not-ip 5"),
    ("lossy_short", "--seed 3 --frames 80 --load 80 --channel lossy"),
    ("eviction_ninth_sa", "--seed 4 --frames 60 --load 40 --sas 9 --rules 9"),
    ("payload_512", "--seed 5 --frames 40 --load 50 --payload-size 512"),
    ("idle_close", "--seed 6 --frames 12 --load 3 --idle-cycles 1500"),
    ("outer_link_down_flush", "--seed 7 --frames 60 --load 60 --link-down 2"),
    ("sequence_top", "--seed 8 --frames 40 --load 50 --first-sequence 0xFFFFFFF8"),
    ("sequence_zero_refused", "--seed 9 --frames 30 --load 50 --first-sequence 0"),
    ("rollback_mid_word", "--seed 10 --frames 60 --load 60 --errors 25 --sas 1"),
    ("inner_rxc_stop_mid_frame", "--seed 12 --frames 50 --load 60 --resets 1"),
    ("outer_rxc_stop_mid_frame", "--seed 13 --frames 50 --load 60 --resets 1"),
    ("classifier_rules", "--seed 20 --frames 60 --load 40 --rules 8 --sas 4 "
                         "--overlap-rules --no-default 2,3 --not-ip 5 "
                         "--malformed 5"),
    ("classifier_ipv6_minimum", "--seed 21 --frames 300 --load 100 "
                                "--minimum 64 --maximum 64 --rules 16 --sas 8 "
                                "--only-rule 15"),
    ("beyond_window_bad_fcs", "--seed 24 --frames 40 --load 60 --sas 1 "
                              "--window 4 --payload-size 512 --channel-actions "
                              "pass*2;hold:6;pass*3;corrupt"),
    ("late_copy_races_gap_timer", "--seed 25 --frames 120 --load 50 --sas 1 "
                                  "--window 15 --payload-size 512 "
                                  "--minimum 1018 --maximum 1018 "
                                  "--gap-cycles 3000 --channel-actions "
                                  "pass*5;hold:6;pass*19;hold:7;pass*19;"
                                  "hold:8;pass*19;hold:9"),
    ("window15_reorder14_straddle", "--seed 26 --frames 60 --load 90 --sas 1 "
                                    "--window 15 --minimum 1518 "
                                    "--maximum 1518 --gap-cycles 40000 "
                                    "--channel-actions pass*10;hold:13 "
                                    "--no-exhaustion"),
    ("exhaustion_with_gap", "--seed 27 --frames 60 --load 90 --sas 1 "
                            "--window 15 --minimum 1518 --maximum 1518 "
                            "--gap-cycles 40000 --channel-actions "
                            "pass*10;drop"),
    ("rekey_under_traffic", "--seed 30 --frames 200 --load 50 "
                            "--rekey-at 30000"),
    ("dir:payload_512_straddle_error", None),
    ("dir:write_enabled_sa_refused", None),
    ("dir:host_flush", None),
    ("dir:replay_far_behind", None),
    ("dir:duplicate_late_replay", None),
    ("dir:gap_timer_split_packet", None),
    ("dir:payload_size_504_refused", None),
    ("dir:slow_sa_lossless", None),
    # The order across SAs is free, so the case checks only that each SA
    # keeps its own order and that both drain without loss
    ("drain_two_sas_ready", "--seed 39 --frames 60 --load 90 --sas 2 --rules 2 "
                            "--round-robin --gap-cycles 40000 --channel-actions "
                            "pass*4;hold:8;hold:8"),
]

LONG = [
    # At full load the idle timer must stay at its reset value of 1 ms, since
    # every idle close pads a payload and the outer link is 98.8 % loaded.
    ("line_rate", "--seed 101 --frames 1000 --load 100 --sas 8 --rules 8 "
                  "--idle-cycles 50000 --gap-cycles 100000"),
    ("lossy", "--seed 102 --frames 1000 --load 80 --window 8 --sas 8 "
              "--rules 8 --gap-cycles 100000 --channel-period 640 "
              "--channel-actions pass*63;drop;pass*127;dup;pass*127;corrupt;"
              "pass*127;hold:6;pass*127;hold:12"),
    ("lossy_dense", "--seed 105 --frames 1000 --load 80 --window 8 --sas 8 "
                    "--rules 8 --channel lossy --gap-cycles 100000"),
    ("drifting_clocks", "--seed 103 --frames 300 --load 90 --ppm 100"),
    ("eviction_long", "--seed 104 --frames 400 --load 30 --sas 9 --rules 9"),
]

WRAPPERS = [
    ("smoke", "--seed 1 --frames 40 --load 50"),
    ("lossy_short", "--seed 3 --frames 80 --load 80 --channel lossy"),
    ("outer_link_down_flush", "--seed 7 --frames 60 --load 60 --link-down 2"),
]

SETS = {"short": SHORT, "long": LONG, "wrappers": WRAPPERS}

# Pass conditions of the test plan beyond the run checker, as tunnel
# counters that must read zero on every tunnel
ZERO_COUNTERS = {
    "line_rate": ("DECAP_PACKETS_LOST", "DECAP_PAYLOADS_LOST",
                  "DECAP_EXHAUSTED"),
    "lossy": ("DECAP_EXHAUSTED",),
    "drain_two_sas_ready": ("DECAP_PACKETS_LOST", "DECAP_PAYLOADS_LOST"),
}


# ---------------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------------

def stimulus_for(name, options, work):
    if name.startswith("dir:"):
        directory = CASES / name[4:]
        if not directory.is_dir():
            raise RuntimeError("case directory %s is missing" % directory)
        return directory
    directory = work / "stimulus"
    if directory.exists():
        shutil.rmtree(directory)
    command = [sys.executable, str(GENERATOR), str(directory)] + options.split()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("generator failed: %s" % result.stderr.strip())
    return directory


def simulate(binary, stimulus, capture, timeout, hash_file=None):
    if capture.exists():
        shutil.rmtree(capture)
    capture.mkdir(parents=True)
    command = [str(binary), "+stimulus=%s" % stimulus,
               "+capture=%s" % capture]
    if hash_file:
        command.append("+hash=%s" % hash_file)
    log = capture / "simulation.log"
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "simulation ran past %d s" % timeout
    if code != 0:
        tail = log.read_text().strip().splitlines()[-1:]
        return "simulation exit %d %s" % (code, " ".join(tail))
    return None


def check(stimulus, capture):
    result = subprocess.run([sys.executable, str(CHECKER), str(stimulus),
                             str(capture)], capture_output=True, text=True)
    (capture / "check.txt").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and "0 failed" in result.stdout:
        return None
    failures = [line for line in result.stdout.splitlines()
                if line.startswith("FAIL")]
    return "; ".join(failures[:3]) or "checker exit %d" % result.returncode


def zero_counters(label, capture):
    names = ZERO_COUNTERS.get(label, ())
    if not names:
        return None
    values = {}
    path = capture / "counters.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
    problems = []
    for tunnel in range(4):
        for name in names:
            key = "t%d.%s" % (tunnel, name)
            if key not in values:
                problems.append("%s not read back" % key)
            elif int(values[key], 0) != 0:
                problems.append("%s = %d" % (key, int(values[key], 0)))
    return "; ".join(problems) or None


def first_difference(first, second):
    with open(first) as one, open(second) as two:
        number = 0
        while True:
            line_one, line_two = one.readline(), two.readline()
            if line_one != line_two:
                return number
            if not line_one:
                return None
            number += 1


def run_case(name, options, binaries, build, timeout):
    label = name[4:] if name.startswith("dir:") else name
    work = build / label
    work.mkdir(parents=True, exist_ok=True)
    try:
        stimulus = stimulus_for(name, options or "", work)
    except RuntimeError as error:
        return label, str(error)

    if len(binaries) == 1:
        problem = simulate(binaries[0], stimulus, work / "capture", timeout)
        if problem:
            return label, problem
        problems = [check(stimulus, work / "capture"),
                    zero_counters(label, work / "capture")]
        return label, "; ".join(text for text in problems if text) or None

    # Wrapper comparison: the same stimulus through each build
    hashes = []
    for binary in binaries:
        tag = binary.parent.name
        hash_file = work / ("%s.hash" % tag)
        problem = simulate(binary, stimulus, work / ("capture_%s" % tag),
                           timeout, hash_file)
        if problem:
            return label, "%s: %s" % (tag, problem)
        hashes.append(hash_file)
    difference = first_difference(*hashes)
    if difference is not None:
        return label, ("outputs differ first in cycle %d after the first "
                       "release of core reset" % difference)
    cycles = sum(1 for _ in open(hashes[0]))
    if cycles == 0:
        return label, "no cycles recorded"
    return label, None


def planted_capture(build, label):
    """A capture of a passing case with one byte changed must fail."""
    work = build / label
    source = work / "capture"
    target = work / "capture_planted"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for port in range(8):
        path = target / ("tx%d.txt" % port)
        lines = path.read_text().splitlines()
        if lines:
            time, data = lines[0].split()[:2]
            flipped = "%02x" % (int(data[-2:], 16) ^ 0x01)
            lines[0] = " ".join([time, data[:-2] + flipped] + lines[0].split()[2:])
            path.write_text("\n".join(lines) + "\n")
            break
    else:
        return "no frame in the capture to change"
    if check(work / "stimulus", target) is None:
        return "capture with a changed byte passed the checker"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run subsystem cases.")
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("binary", type=pathlib.Path, nargs="+",
                        help="simulator; two for a wrapper comparison")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", help="run the named case alone")
    parser.add_argument("--planted-capture", action="store_true",
                        help="also check that a changed capture of the "
                        "first case fails")
    options = parser.parse_args()

    for binary in options.binary:
        if not binary.is_file():
            print("FAIL build: %s is missing" % binary)
            print("0 passed, 1 failed")
            return 1

    cases = [case for case in SETS[options.set]
             if options.only is None or case[0].split(":")[-1] == options.only]
    if not cases:
        print("FAIL cases: no case named %s" % options.only)
        print("0 passed, 1 failed")
        return 1

    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    import known_misses
    misses = known_misses.load()
    passed = failed = listed = 0
    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_case, name, arguments, options.binary,
                               options.build, options.timeout)
                   for name, arguments in cases]
        for future in futures:
            label, problem = future.result()
            results[label] = problem
            bad, word = known_misses.judge("subsystem", label.split(":")[-1],
                                           not problem, misses)
            if bad:
                failed += 1
            elif problem:
                listed += 1
            else:
                passed += 1
            print("%s %s%s" % (word, label, ": " + problem if problem else ""), flush=True)
    if options.planted_capture:
        label = cases[0][0]
        if results.get(label):
            problem = "not run, because %s failed" % label
        else:
            problem = planted_capture(options.build, label)
        if problem:
            failed += 1
            print("FAIL planted_capture: %s" % problem)
        else:
            passed += 1
            print("PASS planted_capture: changed byte caught")
    if listed:
        print("%d listed misses (tests/known_misses.txt)" % listed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
