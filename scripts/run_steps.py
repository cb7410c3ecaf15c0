#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_steps.py  Run make targets side by side and summarise
# ---------------------------------------------------------------------------
import argparse
import os
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--logs", default="build/ci")
parser.add_argument("--makefile", help="makefile of the steps, in place of the one in the current folder")
parser.add_argument("steps", nargs="+", help="make target, optionally @limit in seconds, then :serial")
arguments = parser.parse_args()

os.makedirs(arguments.logs, exist_ok=True)


def parse(spec):
    serial = spec.endswith(":serial")
    if serial:
        spec = spec[:-len(":serial")]
    name, separator, limit = spec.partition("@")
    if separator and not limit.isdigit():
        sys.exit("run_steps: limit of step %s is not a number of seconds: %s" % (name, limit))
    return name, int(limit) if limit else None, serial


# Steps whose name ends in ':serial' run alone after the others
steps = [parse(spec) for spec in arguments.steps]
limits = {name: limit for name, limit, _ in steps}
parallel = [name for name, _, serial in steps if not serial]
serial = [name for name, _, serial_step in steps if serial_step]

results = {}
stopped = set()
summary = []


def report(step, code, elapsed, log):
    if step in stopped:
        # A stopped step gives no figures, only its verdict and its log
        verdict = "STOPPED at its limit of %d s, FAILED (log in %s)" % (limits[step], log)
    else:
        with open(log, errors="replace") as handle:
            sys.stdout.write(handle.read())
        verdict = "passed" if code == 0 else "FAILED"
    print("==== %s %s in %.0f s" % (step, verdict, elapsed), flush=True)
    results[step] = code
    summary.append("%-28s %-8s %7.0f s  limit %s" % (
        step, "stopped" if step in stopped else ("passed" if code == 0 else "failed"), elapsed,
        "%d s" % limits[step] if limits[step] else "none"))


def start(step):
    log = os.path.join(arguments.logs, step + ".log")
    handle = open(log, "w")
    handle.write("==== %s\n" % step)
    handle.flush()
    command = ["make", "--no-print-directory"]
    if arguments.makefile:
        command += ["-f", arguments.makefile]
    process = subprocess.Popen(command + [step], stdout=handle, stderr=subprocess.STDOUT,
                               start_new_session=True)
    return process, handle, log, time.time()


def session(leader):
    """Processes of the step's session. timeout(1) and the case runners put
    their children in process groups of their own, but not in another
    session."""
    members = []
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open("/proc/%s/stat" % entry) as handle:
                    fields = handle.read().rsplit(")", 1)[1].split()
            except OSError:
                continue
            if int(fields[3]) == leader:
                members.append(int(entry))
    return members


def stop(step, process):
    stopped.add(step)
    for signal_number in (signal.SIGTERM, signal.SIGKILL):
        for pid in session(process.pid):
            try:
                os.kill(pid, signal_number)
            except ProcessLookupError:
                pass
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            continue
        deadline = time.time() + 30
        while session(process.pid) and time.time() < deadline:
            time.sleep(1)
        if not session(process.pid):
            break


def over_limit(step, started):
    return limits[step] is not None and time.time() - started > limits[step]


waiting = list(parallel)
running = {}
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        step = waiting.pop(0)
        running[step] = start(step)
    time.sleep(1)
    for step in list(running):
        process, handle, log, started = running[step]
        code = process.poll()
        if code is None and over_limit(step, started):
            stop(step, process)
            code = process.returncode
        if code is not None:
            handle.close()
            report(step, code, time.time() - started, log)
            del running[step]

for step in serial:
    process, handle, log, started = start(step)
    while process.poll() is None:
        if over_limit(step, started):
            stop(step, process)
            break
        time.sleep(1)
    handle.close()
    report(step, process.returncode, time.time() - started, log)

with open(os.path.join(arguments.logs, "steps.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import known_misses

misses = known_misses.load()
passed = failed = listed = 0
for step in parallel + serial:
    if step in stopped:
        failed += 1
        print("FAIL step %s (stopped at its limit of %d s)" % (step, limits[step]))
        continue
    bad, word = known_misses.judge("step", step, results.get(step) == 0, misses)
    if bad:
        failed += 1
        print("%s step %s" % (word, step))
    elif results.get(step) == 0:
        passed += 1
    else:
        listed += 1
        print("%s step %s" % (word, step))
if listed:
    print("%d listed misses (tests/known_misses.txt)" % listed)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
