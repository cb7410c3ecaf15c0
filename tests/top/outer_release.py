#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outer_release.py  Outer port 4 at line rate across a core reset
# ---------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import run_top  # noqa: E402
from iptfs_model import trace  # noqa: E402

# Both cases of reset_cases.py, with the PHY of port 4 ignoring and obeying
# the port's PAUSE frames
CASES = [
    ("core_reset_outer_overflow", "gen:core_reset_outer_overflow", ""),
    ("core_reset_outer_pause", "gen:core_reset_outer_pause", "+honour_pause"),
]

# The outer frames of outer0.txt leave back to back from the start of the
# traffic, 2,118 byte times of 0.4 cycles each
FRAME_CYCLES = 2118 * 0.4
PORT = 4

# Outcomes of the specification's outer receive FIFO section, by the cycles
# from the core release to the next frame start: the first entry whose limit
# is above the phase applies. Each row gives RX_OVERFLOW_DROPS
# with the PHY ignoring and obeying PAUSE, and PAUSE_SENT.
OUTCOMES = [
    (357, 2, 1, 2),
    (377, 1, 1, 2),
    (784, 0, 0, 2),
    (848, 0, 0, 0),
]
UNDECIDED = (357, 377, 784)
UNDECIDED_MARGIN = 10

# Frame of outer0.txt, counted from 0, whose sequence number the planted
# check changes. It arrives after the setup that follows the reset.
PLANTED_FRAME = 19

# Malformed counts of SA 128, raised together in a copy of the capture
PLANTED_COUNTERS = ("sa128.w7.high", "sa128.drop6")

# The lane takes nothing after its first frame until that frame's SA read
# returns after the 2,048-cycle SA context clear
RESUME_RANGE = (2048, 2080)


def read_pairs(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1:]
    return values


def core_release(capture):
    """Core-cycle count of the last core release of the run."""
    releases = [int(line.split()[2]) for line in (capture / "resets.txt").read_text().splitlines()
                if line.startswith("core release ")]
    if len(releases) < 2:
        raise ValueError("resets.txt has no core release after the first")
    return releases[-1]


def check_case(name, capture, honour, skew):
    problems = []
    try:
        counters = {key: int(value[0], 16) for key, value in
                    read_pairs(capture / "counters.txt").items()}
        start = int(read_pairs(capture / "run.txt")["start"][0])
        release = core_release(capture) - start
    except (OSError, KeyError, ValueError, IndexError) as error:
        return ["%s: capture unreadable: %s" % (name, error)]

    following = int(release // FRAME_CYCLES) + 1
    phase = following * FRAME_CYCLES - release
    near = [limit for limit in UNDECIDED if abs(phase - limit) < UNDECIDED_MARGIN]
    if near:
        return ["%s: phase %.1f cycles is within %d cycles of the limit %d"
                % (name, phase, UNDECIDED_MARGIN, near[0])]
    row = next(row for row in OUTCOMES if phase < row[0])
    drops = (row[2] if honour else row[1]) + skew
    pause = row[3]

    records = []
    for line in (capture / "trace.txt").read_text().splitlines():
        if line.strip():
            records.append(trace.Record.from_hex(line.strip()))
    # Trace timestamps restart at the core release
    after = [record for record in records if record.port == PORT and record.event == 1]
    restart = max((index for index in range(1, len(after))
                   if after[index].timestamp < after[index - 1].timestamp), default=None)
    if restart is None:
        problems.append("%s: no port %d record after the core release" % (name, PORT))
        resume = None
    else:
        resume = after[restart].timestamp
        if not RESUME_RANGE[0] <= resume <= RESUME_RANGE[1]:
            problems.append("%s: first port %d record %d cycles after the release, expected %d to %d"
                            % (name, PORT, resume, RESUME_RANGE[0], RESUME_RANGE[1]))

    found = (counters.get("p4.RX_OVERFLOW_DROPS"), counters.get("p4.PAUSE_SENT"),
             counters.get("t0.DECAP_ERRORED"))
    expected = (drops, pause, 1 if drops else 0)
    if found != expected:
        problems.append("%s: RX_OVERFLOW_DROPS, PAUSE_SENT, DECAP_ERRORED %s, expected %s"
                        % (name, found, expected))
    if honour:
        obeyed = [line for line in (capture / "assertions.txt").read_text().splitlines()
                  if line.startswith("pause_obeyed %d " % PORT)]
        if pause and len(obeyed) != 2:
            problems.append("%s: PHY of port %d obeyed %d PAUSE frames, expected 2"
                            % (name, PORT, len(obeyed)))
    print("%s: release at traffic cycle %d, next frame %.1f cycles later, first record at %s, "
          "RX_OVERFLOW_DROPS %s PAUSE_SENT %s DECAP_ERRORED %s"
          % (name, release, phase, resume, *found))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run and check the outer release cases.")
    parser.add_argument("--simulator", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--check-only", action="store_true",
                        help="check the captures of an earlier run")
    parser.add_argument("--skew", type=int, default=0,
                        help="added to every expected RX_OVERFLOW_DROPS")
    options = parser.parse_args()

    problems = []
    for name, stimulus_options, plusargs in CASES:
        work = (options.build / name).resolve()
        capture = work / "capture"
        if not options.check_only:
            if not options.simulator.is_file():
                print("FAIL simulator %s is missing" % options.simulator)
                return 1
            work.mkdir(parents=True, exist_ok=True)
            if capture.exists():
                subprocess.run(["rm", "-rf", str(capture)], check=True)
            capture.mkdir()
            stimulus = run_top.make_stimulus(stimulus_options, work)
            command = [str(options.simulator.resolve()), "+stimulus=%s" % stimulus,
                       "+capture=%s" % capture] + plusargs.split()
            with open(work / "sim.log", "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=1800, cwd=work)
            if result.returncode != 0:
                problems.append("%s: simulator exit %d" % (name, result.returncode))
                continue
        problems += check_case(name, capture, "+honour_pause" in plusargs, options.skew)
        checked = subprocess.run([sys.executable, str(run_top.CHECKER), "--top",
                                  str(work / "stimulus"), str(capture)],
                                 capture_output=True, text=True)
        (work / "check.txt").write_text(checked.stdout + checked.stderr)
        lines = checked.stdout.splitlines()
        failing = [line for line in lines if line.startswith("FAIL ")]
        print("%s: run checker %s" % (name, lines[-1] if lines else "gave no output"))
        if checked.returncode != 0 or failing or not lines:
            problems.append("%s: run checker, %s" % (name, failing[0] if failing else "no summary"))

    # The run checker must fail when a frame after the reset carries another
    # sequence number than the one that the design recorded
    name = CASES[0][0]
    stimulus = (options.build / name / "stimulus").resolve()
    planted = (options.build / name / "planted_stimulus").resolve()
    if stimulus.is_dir():
        subprocess.run(["rm", "-rf", str(planted)], check=True)
        subprocess.run(["cp", "-r", str(stimulus), str(planted)], check=True)
        lines = (planted / "outer0.txt").read_text().splitlines()
        gap, data = lines[PLANTED_FRAME].split()[:2]
        frame = bytearray.fromhex(data)
        frame[41] ^= 0x01
        lines[PLANTED_FRAME] = "%s %s" % (gap, frame.hex())
        (planted / "outer0.txt").write_text("\n".join(lines) + "\n")
        checked = subprocess.run([sys.executable, str(run_top.CHECKER), "--top",
                                  str(planted), str(options.build.resolve() / name / "capture")],
                                 capture_output=True, text=True)
        if checked.returncode == 0:
            problems.append("%s: run checker passed a changed sequence number in frame %d"
                            % (name, PLANTED_FRAME + 1))
        else:
            print("%s: run checker caught a changed sequence number in frame %d"
                  % (name, PLANTED_FRAME + 1))
    else:
        problems.append("%s: no stimulus for the planted check" % name)

    # The frames before the setup are taken off the counters, so one more
    # malformed frame of SA 128 must still fail the run checker
    capture = (options.build / name / "capture").resolve()
    counted = (options.build / name / "planted_capture").resolve()
    if stimulus.is_dir() and (capture / "counters.txt").is_file():
        subprocess.run(["rm", "-rf", str(counted)], check=True)
        subprocess.run(["cp", "-r", str(capture), str(counted)], check=True)
        lines = []
        for line in (counted / "counters.txt").read_text().splitlines():
            words = line.split()
            if words and words[0] in PLANTED_COUNTERS:
                words[1] = "0x%08x" % ((int(words[1], 16) + 1) & 0xFFFFFFFF)
                line = " ".join(words)
            lines.append(line)
        (counted / "counters.txt").write_text("\n".join(lines) + "\n")
        checked = subprocess.run([sys.executable, str(run_top.CHECKER), "--top",
                                  str(stimulus), str(counted)],
                                 capture_output=True, text=True)
        if checked.returncode == 0:
            problems.append("%s: run checker passed one more malformed frame of SA 128" % name)
        else:
            print("%s: run checker caught one more malformed frame of SA 128" % name)
    else:
        problems.append("%s: no capture for the planted counter check" % name)

    for problem in problems:
        print("FAIL %s" % problem)
    print("outer release: %s" % ("PASS" if not problems else "FAIL"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
