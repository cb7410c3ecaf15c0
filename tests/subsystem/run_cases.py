#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cases.py  Subsystem cases: stimulus, simulation and check
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
CHECKER = ROOT / "tests" / "top" / "check_run.py"
CASES = ROOT / "tests" / "cases" / "subsystem"

sys.path.insert(0, str(ROOT / "model"))
from iptfs_model import trace  # noqa: E402

# Given to every simulation, set by --plusarg
PLUSARGS = []
# Cleared for a bench built without its internal probes (a netlist)
PROBES = [True]

# ---------------------------------------------------------------------------
# Case lists
# ---------------------------------------------------------------------------

# Generated cases give the generator options. Directory cases are read from
# tests/cases/subsystem/<name>.
SHORT = [
    ("smoke", "--seed 1 --frames 40 --load 50"),
    ("smoke_errors", "--seed 2 --frames 40 --load 60 --errors 10 --not-ip 5"),
    ("lossy_short", "--seed 3 --frames 80 --load 80 --channel lossy"),
    ("eviction_ninth_sa", "--seed 4 --frames 60 --load 40 --sas 9 --rules 9 "
                          "--idle-cycles 50000"),
    ("payload_512", "--seed 5 --frames 40 --load 50 --payload-size 512"),
    # Four 511-byte packets fill each payload, so the drain stops at the
    # last word of nearly every slot and reads word 0 of the slot after it
    ("payload_end_aligned", "--seed 42 --frames 60 --load 50 --sas 1 "
                            "--minimum 529 --maximum 529"),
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
    # Payload n+15 of the stalled SA arrives with 15 slots held and is
    # refused, and the refusal must end the stall long before the gap timer
    ("exhaustion_ends_stall", "--seed 41 --frames 60 --load 90 --sas 1 "
                              "--rules 0 --window 15 --minimum 1518 "
                              "--maximum 1518 --gap-cycles 100000 "
                              "--channel-actions pass*10;drop"),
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
    ("dir:outer_rxc_stop_in_header", None),
    # The order across SAs is free, so the case checks only that each SA
    # keeps its own order and that both drain without loss
    ("drain_two_sas_ready", "--seed 39 --frames 60 --load 90 --sas 2 --rules 2 "
                            "--round-robin --gap-cycles 40000 --channel-actions "
                            "pass*4;hold:8;hold:8"),
    # One SA's payload is held while a packet spans into it, so that SA's
    # drain waits and the other SA of the tunnel must drain meanwhile
    ("drain_one_sa_waiting", "--seed 40 --frames 60 --load 60 --sas 2 --rules 2 "
                             "--round-robin --gap-cycles 40000 --channel-actions "
                             "pass*6;hold:10"),
    ("dir:gate_toggle_traffic", None),
    ("dir:gate_rekey_quiesce", None),
    # The copies of payloads 4, 11 and 14 reach the header test while the
    # lane's head register is ahead of word 2 of the SA context, and
    # payload 8 is held behind 9 and 10
    ("stale_head_replay", "--seed 42 --frames 40 --load 90 --sas 1 "
                          "--minimum 1200 --maximum 1518 --channel-actions "
                          "pass*3;dup;pass*3;hold:2;pass*2;dup;pass*2;dup"),
    # One inner length per tunnel rewritten on the channel (lengths.txt)
    ("dir:length_overrun", None),
    ("dir:length_early_end", None),
    ("dir:length_above_bound", None),
    # tx_ready of one port held low while an SA of its lane is disabled,
    # and the SAs of other lanes disabled behind it
    ("dir:disable_beside_stalled_outer", None),
    ("dir:disable_beside_stalled_inner", None),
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
    ("eviction_long", "--seed 104 --frames 400 --load 30 --sas 9 --rules 9 "
                      "--idle-cycles 20000"),
    # GAP_TIMER_CYCLES at 0xFFFFFF, about 17 million cycles of simulation
    ("dir:gap_timer_longest", None),
]

WRAPPERS = [
    ("smoke", "--seed 1 --frames 40 --load 50"),
    ("lossy_short", "--seed 3 --frames 80 --load 80 --channel lossy"),
    ("outer_link_down_flush", "--seed 7 --frames 60 --load 60 --link-down 2"),
    ("dir:gate_toggle_traffic", None),
    ("dir:gate_rekey_quiesce", None),
]

# Runs of the bench built with DECAP_ECC_INJECT (make test-decap-ecc). Each
# flips two bits of one stored length field in the lane that it names, at the
# first packet start that fits after the lane has sent the given number of
# packets. The last case's word lies in the last payload of its SA.
UNCORRECTABLE = {"uncorrectable_length_%d" % lane: (lane, 4) for lane in range(4)}
UNCORRECTABLE["uncorrectable_length_last"] = (2, 24)
ECC = [(name, "--seed 43 --frames 40 --load 60") for name in UNCORRECTABLE]

SETS = {"short": SHORT, "long": LONG, "wrappers": WRAPPERS, "ecc": ECC}

# Cases with their own checker, simulator plusargs, and registers read back
# beyond the generator's list
UNCORRECTABLE_CHECKER = ROOT / "tests" / "subsystem" / "check_decap_uncorrectable.py"
ECC_READBACK = ["t%d.DECAP_ECC_%s %04x" % (tunnel, name, 0x0400 + 0x100 * tunnel + offset)
                for tunnel in range(4)
                for name, offset in (("CORRECTED", 0xF8), ("UNCORRECTED", 0xFC))]
CASE_CHECKERS = {name: UNCORRECTABLE_CHECKER for name in UNCORRECTABLE}
LENGTH_CASES = ("length_overrun", "length_early_end", "length_above_bound")
CASE_CHECKERS.update({name: ROOT / "tests" / "subsystem" / "check_decap_lengths.py"
                      for name in LENGTH_CASES})
CASE_PLUSARGS = {name: ["+decap_ecc_double=%d" % lane, "+decap_ecc_double_after=%d" % after]
                 for name, (lane, after) in UNCORRECTABLE.items()}
CASE_READBACK = {name: ECC_READBACK for name in UNCORRECTABLE}

# Cases in which no timed host command may wait on a lane. An access that
# waits on nothing is answered about 20 cycles after its command.
ANSWER_CASES = ("disable_beside_stalled_outer", "disable_beside_stalled_inner")
CASE_PLUSARGS.update({name: ["+answer_limit=300"] for name in ANSWER_CASES})

# Clock gate cases run with the bench's phase sweep. Each must show every
# gate but the trace gate closed and woken, and the named register accesses
# rising and falling on both phases of the register clock.
GATED = (0, 1, 2, 3, 4)
NEVER_GATED = (5,)
PHASE_ACCESSES = (("W", 0x0034, "CLOCK_GATE_ENABLE write"),
                  ("R", 0x0034, "CLOCK_GATE_ENABLE read"),
                  ("R", 0x0038, "CLOCK_GATE_STATUS read"),
                  ("W", 0x0010, "SCRATCH write"),
                  ("W", 0x001C, "FLUSH write"),
                  ("R", 0x0010, "SCRATCH read"),
                  ("R", 0x0440, "INNER_FORWARDED read"),
                  ("W", 0x0440, "INNER_FORWARDED write"),
                  ("R", 0x0108, "RX_FRAMES read"))
GATE_CASES = {"gate_toggle_traffic": PHASE_ACCESSES,
              "gate_rekey_quiesce": ()}

# Cases in which the drain must start a run for one SA while another SA of
# the same lane waits for a payload, from the bench's drain lines
WAIT_CASES = ("drain_one_sa_waiting",)
DRAIN_LINE = re.compile(r"drain lane (\d): waits \d+ starts while an SA waits (\d+)$")

# Cases in which every lane must have tested a header against its head
# register while word 2 of the SA context held an older head that the frame
# would have passed, from the bench's stale head lines
STALE_CASES = ("stale_head_replay",)
STALE_LINE = re.compile(r"stale head lane (\d): header tests \d+ below the register "
                        r"and not below word 2 (\d+)$")

# Pass conditions of the test plan beyond the run checker, as tunnel
# counters that must read zero on every tunnel
ZERO_COUNTERS = {
    "line_rate": ("DECAP_PACKETS_LOST", "DECAP_PAYLOADS_LOST",
                  "DECAP_EXHAUSTED"),
    "lossy": ("DECAP_EXHAUSTED",),
    "drain_two_sas_ready": ("DECAP_PACKETS_LOST", "DECAP_PAYLOADS_LOST"),
    "drain_one_sa_waiting": ("DECAP_PACKETS_LOST", "DECAP_PAYLOADS_LOST"),
}


# Tunnel counters that must read above zero on every tunnel, so that the
# case reaches the closes that it is named after
NONZERO_COUNTERS = {
    "eviction_ninth_sa": ("ENCAP_CLOSED_EVICTED",),
    "eviction_long": ("ENCAP_CLOSED_EVICTED",),
    "idle_close": ("ENCAP_CLOSED_IDLE",),
}


# Upper limits of tunnel counters, as counter name and the most it may read
# on any tunnel
COUNTER_LIMITS = {
    "exhaustion_ends_stall": (("DECAP_EXHAUSTED", 1),),
}


# Cases in which each decap SA keeps one payload above a hole and then
# receives nothing, so its one gap record must follow the frame record of
# that payload by GAP_TIMER_CYCLES, plus at most the specification's bound
# at W = 15. The bench's own time-out leaves no room for the gap timer.
GAP_BOUND_CASES = ("gap_timer_longest",)
GAP_BOUND_CYCLES = 71
CASE_PLUSARGS["gap_timer_longest"] = ["+timeout=20000000"]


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
    extra = CASE_READBACK.get(name, [])
    if extra:
        with open(directory / "readback.txt", "a") as readback:
            readback.write("\n".join(extra) + "\n")
    return directory


def simulate(binary, stimulus, capture, timeout, hash_file=None,
             sweep=False, plusargs=()):
    if capture.exists():
        shutil.rmtree(capture)
    capture.mkdir(parents=True)
    command = [str(binary), "+stimulus=%s" % stimulus,
               "+capture=%s" % capture]
    if sweep:
        command.append("+phase_sweep")
    if hash_file:
        command.append("+hash=%s" % hash_file)
    command += PLUSARGS + list(plusargs)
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


def check(stimulus, capture, checker=CHECKER):
    result = subprocess.run([sys.executable, str(checker), str(stimulus),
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


def nonzero_counters(label, capture):
    names = NONZERO_COUNTERS.get(label, ())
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
            elif int(values[key], 0) == 0:
                problems.append("%s = 0" % key)
    return "; ".join(problems) or None


def counter_limits(label, capture):
    limits = COUNTER_LIMITS.get(label, ())
    if not limits:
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
        for name, limit in limits:
            key = "t%d.%s" % (tunnel, name)
            if key not in values:
                problems.append("%s not read back" % key)
            elif int(values[key], 0) > limit:
                problems.append("%s = %d, at most %d" % (
                    key, int(values[key], 0), limit))
    return "; ".join(problems) or None


def gap_bound(label, stimulus, capture):
    """Each decap SA declares its hole once, within the bound after the
    frame record of the payload held above it."""
    if label not in GAP_BOUND_CASES:
        return None
    config = json.loads((stimulus / "config.json").read_text())
    gap_cycles = config["gap_cycles"]
    path = capture / "trace.txt"
    records = [trace.Record.from_hex(line) for line in
               (path.read_text().splitlines() if path.is_file() else [])
               if line.strip()]
    problems = []
    for entry in config["decap_sas"]:
        index = entry["index"]
        kept = [record for record in records
                if record.event == trace.EVENT_FRAME_RECEIVED
                and record.port == entry["tunnel"] + 4 and record.sa == index
                and record.status in (trace.STATUS_KEPT,
                                      trace.STATUS_KEPT_BEYOND)]
        gaps = [record for record in records
                if record.event == trace.EVENT_GAP_DECLARED
                and record.sa == index]
        if not kept:
            problems.append("SA %d kept no payload" % index)
            continue
        if len(gaps) != 1:
            problems.append("SA %d has %d gap records, one expected" % (
                index, len(gaps)))
            continue
        held = max(kept, key=lambda record: record.sequence)
        delay = gaps[0].timestamp - held.timestamp
        print("info %s: SA %d gap record at cycle %d, GAP_TIMER_CYCLES + %d "
              "after payload %d was kept" % (
                  label, index, gaps[0].timestamp, delay - gap_cycles,
                  held.sequence), flush=True)
        if not gap_cycles <= delay <= gap_cycles + GAP_BOUND_CYCLES:
            problems.append("SA %d gap record %d cycles after payload %d, "
                            "%d to %d expected" % (
                                index, delay, held.sequence, gap_cycles,
                                gap_cycles + GAP_BOUND_CYCLES))
    return "; ".join(problems) or None


def drain_beside_wait(label, capture):
    """The drain must have served another SA while one waited."""
    if label not in WAIT_CASES:
        return None
    path = capture / "simulation.log"
    starts = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        match = DRAIN_LINE.match(line.strip())
        if match:
            starts[match.group(1)] = int(match.group(2))
    if len(starts) != 4:
        return "drain lines for %d lanes in simulation.log" % len(starts)
    if not sum(starts.values()):
        return "no drain run started while an SA waited"
    return None


KNOWN_LINE = re.compile(r"decap known lane (\d): records with SA known (\d+) without (\d+) "
                        r"wrong (\d+)$")


def sa_known(label, capture):
    """Every decap lane reports its records' SA known bits, none wrong."""
    if not PROBES[0]:
        return None
    path = capture / "simulation.log"
    lanes = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        match = KNOWN_LINE.match(line.strip())
        if match:
            lanes[match.group(1)] = int(match.group(4))
    if len(lanes) != 4:
        return "SA known lines for %d lanes in simulation.log" % len(lanes)
    wrong = sum(lanes.values())
    return "%d decap records with a wrong SA known bit" % wrong if wrong else None


def stale_heads(label, capture):
    """Every lane must have met a stale word 2 at a header test."""
    if label not in STALE_CASES:
        return None
    path = capture / "simulation.log"
    stale = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        match = STALE_LINE.match(line.strip())
        if match:
            stale[int(match.group(1))] = int(match.group(2))
    if sorted(stale) != [0, 1, 2, 3]:
        return "stale head lines for lanes %s in simulation.log" % sorted(stale)
    missing = [lane for lane, count in sorted(stale.items()) if not count]
    if missing:
        return "no header test met a stale word 2 in lanes %s" % missing
    return None


def gate_closures(capture):
    """Gates that never closed or never woke, from the bench's gates.txt."""
    path = capture / "gates.txt"
    if not path.is_file():
        return "gates.txt is missing"
    closed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words == ["probes", "none"]:
            return "bench built without gate probes"
        if len(words) != 8 or words[0] != "gate":
            return "gates.txt: cannot parse %r" % line
        closed[int(words[1])] = (int(words[3]), int(words[7]))
    problems = []
    for gate in GATED:
        cycles, wakes = closed.get(gate, (0, 0))
        if not cycles:
            problems.append("gate %d never closed" % gate)
        elif not wakes:
            problems.append("gate %d never woken" % gate)
    for gate in NEVER_GATED:
        if closed.get(gate, (1, 0))[0]:
            problems.append("gate %d closed" % gate)
    return "; ".join(problems) or None


def phase_coverage(capture, accesses):
    """Register accesses whose request never rose or fell on one phase of
    the register clock, from the bench's accesses.txt."""
    path = capture / "accesses.txt"
    if not path.is_file():
        return "accesses.txt is missing"
    seen = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 6:
            return "accesses.txt: cannot parse %r" % line
        key = (words[1], int(words[2], 16))
        seen.setdefault(key, set()).update({("rise", words[3]),
                                            ("fall", words[4])})
    problems = []
    for direction, address, name in accesses:
        for edge in ("rise", "fall"):
            missing = [phase for phase in "01"
                       if (edge, phase) not in seen.get((direction, address),
                                                        ())]
            if missing:
                problems.append("%s never %ss on phase %s" % (
                    name, edge, " or ".join(missing)))
    return "; ".join(problems) or None


def gate_coverage(capture, accesses):
    problems = [gate_closures(capture), phase_coverage(capture, accesses)]
    return "; ".join(text for text in problems if text) or None


def first_difference(first, second):
    """First cycle whose hashes differ, and whether both runs reached it."""
    with open(first) as one, open(second) as two:
        number = 0
        while True:
            line_one, line_two = one.readline(), two.readline()
            if line_one != line_two:
                return number, bool(line_one and line_two)
            if not line_one:
                return None, True
            number += 1


def run_case(name, options, binaries, build, timeout, compare=None):
    label = name[4:] if name.startswith("dir:") else name
    if compare and label in GATE_CASES:
        binaries = list(binaries) + [compare]
    work = build / label
    work.mkdir(parents=True, exist_ok=True)
    try:
        stimulus = stimulus_for(name, options or "", work)
    except RuntimeError as error:
        return label, str(error)

    sweep = label in GATE_CASES
    if len(binaries) == 1:
        capture = work / "capture"
        problem = simulate(binaries[0], stimulus, capture, timeout,
                           sweep=sweep, plusargs=CASE_PLUSARGS.get(label, ()))
        if problem:
            return label, problem
        problems = [check(stimulus, capture, CASE_CHECKERS.get(label, CHECKER)),
                    zero_counters(label, capture), nonzero_counters(label, capture),
                    counter_limits(label, capture),
                    gap_bound(label, stimulus, capture),
                    drain_beside_wait(label, capture),
                    stale_heads(label, capture), sa_known(label, capture)]
        if sweep:
            problems.append(gate_coverage(capture, GATE_CASES[label]))
        return label, "; ".join(text for text in problems if text) or None

    # Wrapper comparison: the same stimulus through each build, each
    # capture also checked against the model. The hashes are compared even
    # when a simulation stopped, so that its first difference is reported.
    hashes = []
    problems = []
    for binary in binaries:
        tag = binary.parent.name
        hash_file = work / ("%s.hash" % tag)
        capture = work / ("capture_%s" % tag)
        problem = simulate(binary, stimulus, capture, timeout, hash_file,
                           sweep)
        hashes.append(hash_file)
        if problem:
            problems.append("%s: %s" % (tag, problem))
            continue
        problem = check(stimulus, capture)
        if problem:
            problems.append("%s check: %s" % (tag, problem))
        if sweep:
            problem = gate_coverage(capture, GATE_CASES[label])
            if problem:
                problems.append("%s: %s" % (tag, problem))
    if all(path.is_file() for path in hashes):
        difference, both = first_difference(*hashes)
        if difference is not None and both:
            problems.insert(0, "outputs differ first in cycle %d after the "
                            "first release of core reset" % difference)
        elif difference is not None:
            problems.insert(0, "outputs equal until one run ended in cycle "
                            "%d after the first release of core reset"
                            % difference)
        elif not sum(1 for _ in open(hashes[0])):
            problems.append("no cycles recorded")
    else:
        problems.append("a hash file is missing")
    return label, "; ".join(problems) or None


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


def planted_coverage(build, results, binaries):
    """The gate and phase checks must fail on smoke, which never gates."""
    if "smoke" not in results or not any(label in GATE_CASES
                                         for label in results):
        return "not run, because smoke or a clock gate case was left out"
    if results["smoke"]:
        return "not run, because smoke failed"
    tag = "" if len(binaries) == 1 else "_%s" % binaries[0].parent.name
    capture = build / "smoke" / ("capture%s" % tag)
    if gate_closures(capture) is None:
        return "smoke passed the gate check"
    if phase_coverage(capture, PHASE_ACCESSES) is None:
        return "smoke passed the phase check"
    return None


TRIGGER_CASE = "gate_toggle_traffic"
THRESHOLD_ADDRESS = 0x8070


def planted_trigger(build, binaries, timeout):
    """The second build run on the clock gate case with its counter trigger
    threshold raised by one must differ from the first build's run, so the
    comparison sees the trigger's result. The planted run never stops its
    trace, where the clean run stops at the matching record."""
    work = build / TRIGGER_CASE
    reference = work / ("%s.hash" % binaries[0].parent.name)
    if not reference.is_file():
        return "not run, because %s has no hash of the first build" % TRIGGER_CASE
    stimulus = work / "stimulus_planted_trigger"
    if stimulus.exists():
        shutil.rmtree(stimulus)
    shutil.copytree(CASES / TRIGGER_CASE, stimulus)
    prefix = "A1 %02X %02X " % (THRESHOLD_ADDRESS >> 8, THRESHOLD_ADDRESS & 0xFF)
    lines = (stimulus / "host.txt").read_text().splitlines()
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith(prefix):
            words = line.split()
            value = int("".join(words[3:7]), 16) + 1
            words[3:7] = ["%02X" % byte for byte in value.to_bytes(4, "big")]
            lines[number] = " ".join(words)
            changed += 1
    if changed != 1:
        return "%d threshold writes in host.txt, one expected" % changed
    (stimulus / "host.txt").write_text("\n".join(lines) + "\n")
    hash_file = work / "planted_trigger.hash"
    problem = simulate(binaries[1], stimulus, work / "capture_planted_trigger",
                       timeout, hash_file, sweep=True)
    if problem:
        return "planted run: %s" % problem
    difference, both = first_difference(reference, hash_file)
    if difference is None:
        return "threshold raised by one, and the outputs stayed equal"
    print("info planted_trigger: outputs differ first in cycle %d%s" % (
        difference, "" if both else ", where one run ended"))
    return None


def main():
    parser = argparse.ArgumentParser(description="Run subsystem cases.")
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("binary", type=pathlib.Path, nargs="+",
                        help="simulator; two for a wrapper comparison")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--compare", type=pathlib.Path,
                        help="second simulator, compared with the first on "
                        "the clock gate cases of the set")
    parser.add_argument("--only", help="run the named case alone")
    parser.add_argument("--planted-capture", action="store_true",
                        help="also check that a changed capture of the "
                        "first case fails")
    parser.add_argument("--planted-coverage", action="store_true",
                        help="also check that the gate and phase checks "
                        "fail on smoke")
    parser.add_argument("--planted-trigger", action="store_true",
                        help="also check that the comparison of the clock "
                        "gate case fails with the second build's counter "
                        "trigger threshold raised by one")
    parser.add_argument("--no-probes", action="store_true",
                        help="the bench was built with NO_GATE_PROBES, so the "
                        "SA known check, which reads the lanes' records inside "
                        "the subsystem, is not run")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every simulation command, for "
                        "example +decap_ecc_pattern=1")
    options = parser.parse_args()
    PLUSARGS.extend(options.plusarg)
    if options.no_probes:
        PROBES[0] = False
        print("info SA known check not run: bench built without internal probes")

    for binary in options.binary + ([options.compare] if options.compare
                                    else []):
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
                               options.build, options.timeout,
                               options.compare)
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
    if options.planted_coverage:
        problem = planted_coverage(options.build, results, options.binary)
        if problem:
            failed += 1
            print("FAIL planted_coverage: %s" % problem)
        else:
            passed += 1
            print("PASS planted_coverage: smoke fails the gate and phase "
                  "checks")
    if options.planted_trigger:
        if not options.compare and len(options.binary) < 2:
            problem = "not run, because no second build was given"
        elif results.get(TRIGGER_CASE, "not run") is not None:
            problem = "not run, because %s failed or was left out" % TRIGGER_CASE
        else:
            second = options.compare or options.binary[1]
            problem = planted_trigger(options.build, [options.binary[0], second],
                                      options.timeout)
        if problem:
            failed += 1
            print("FAIL planted_trigger: %s" % problem)
        else:
            passed += 1
            print("PASS planted_trigger: raised threshold caught by the comparison")
    if listed:
        print("%d listed misses (tests/known_misses.txt)" % listed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
