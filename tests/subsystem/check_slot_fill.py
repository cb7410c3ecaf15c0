#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slot_fill.py  Unwritten slot word monitor of the slot fill runs
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"slot_fill lane (\d): unwritten reads (\d+) checked (\d+) "
                  r"stalls (\d+) counted (\d+)$")
FIELDS = ("reads", "checked", "stalls", "counted")


def read_log(path):
    lanes = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            lanes[int(match.group(1))] = dict(zip(FIELDS, map(int, match.groups()[1:])))
    return lanes


def main():
    parser = argparse.ArgumentParser(description="Check the unwritten slot word monitor.")
    parser.add_argument("runs", type=pathlib.Path, help="folder of case runs")
    options = parser.parse_args()

    logs = sorted(options.runs.glob("*/capture/simulation.log"))
    problems = []
    totals = dict.fromkeys(FIELDS, 0)
    if not logs:
        problems.append("no simulation log under %s" % options.runs)
    for log in logs:
        case = log.parent.parent.name
        lanes = read_log(log)
        if sorted(lanes) != [0, 1, 2, 3]:
            problems.append("%s: monitor lines for lanes %s only" % (case, sorted(lanes)))
        for lane, values in sorted(lanes.items()):
            for name in FIELDS:
                totals[name] += values[name]
            # Every slot word that the payloads wrote is clean, so any stall
            # or count comes from a word that was never written
            for name in ("checked", "stalls", "counted"):
                if values[name]:
                    problems.append("%s lane %d: %s %d" % (case, lane, name, values[name]))

    # Without reads of unwritten words the runs show nothing
    if totals["reads"] == 0:
        problems.append("no read of an unwritten word over %d runs" % len(logs))

    print("slot-fill monitor: %s" % ", ".join("%s %d" % (name, totals[name]) for name in FIELDS))
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
