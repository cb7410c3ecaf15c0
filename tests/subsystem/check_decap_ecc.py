#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_decap_ecc.py  Drain ECC monitor lines of the decap ECC runs
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"decap_ecc lane (\d): stalls (\d+) counted (\d+) waits (\d+) "
                  r"versions (\d+) lengths (\d+) ends (\d+)$")
FIELDS = ("stalls", "counted", "waits", "versions", "lengths", "ends")


def read_log(path):
    lanes = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            lanes[int(match.group(1))] = dict(zip(FIELDS, map(int, match.groups()[1:])))
    return lanes


def main():
    parser = argparse.ArgumentParser(description="Check the drain ECC monitor.")
    parser.add_argument("runs", type=pathlib.Path, help="folder of case runs")
    parser.add_argument("--need", default="stalls",
                        help="comma list of totals that must be above zero")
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
            # Each stalled word is counted once, and runs in the next cycle
            # unless the loop is held
            if values["counted"] != values["stalls"]:
                problems.append("%s lane %d: %d words counted for %d stalls"
                                % (case, lane, values["counted"], values["stalls"]))
            if values["waits"]:
                problems.append("%s lane %d: a corrected word waited %d cycles"
                                % (case, lane, values["waits"]))
    for name in options.need.split(","):
        if totals.get(name, 0) == 0:
            problems.append("no %s over %d runs" % (name, len(logs)))

    print("decap-ecc monitor: %s" % ", ".join("%s %d" % (name, totals[name]) for name in FIELDS))
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
