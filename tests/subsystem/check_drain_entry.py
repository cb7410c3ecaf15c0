#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_drain_entry.py  Drain entry monitor of the subsystem runs
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

BINS = 13
LINE = re.compile(r"drain entry lane (\d): starts((?: \d+){%d}) words((?: \d+){%d}) skipped (\d+)$"
                  % (BINS, BINS))


def read_log(path):
    lanes = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            lanes[int(match.group(1))] = (list(map(int, match.group(2).split())),
                                          list(map(int, match.group(3).split())))
    return lanes


def main():
    parser = argparse.ArgumentParser(description="Check the drain entry monitor.")
    parser.add_argument("runs", type=pathlib.Path, help="folder of case runs")
    parser.add_argument("--skew", type=int, default=0,
                        help="cycles added to both least counts")
    options = parser.parse_args()

    logs = sorted(options.runs.glob("*/capture/simulation.log"))
    problems = []
    totals = {"starts": [0] * BINS, "words": [0] * BINS}
    if not logs:
        problems.append("no simulation log under %s" % options.runs)
    for log in logs:
        case = log.parent.parent.name
        lanes = read_log(log)
        if sorted(lanes) != [0, 1, 2, 3]:
            problems.append("%s: monitor lines for lanes %s only" % (case, sorted(lanes)))
        for lane, (starts, words) in sorted(lanes.items()):
            for name, counts in (("starts", starts), ("words", words)):
                for index, count in enumerate(counts):
                    totals[name][index] += count

    # Bin 4 holds the entries at the least count. A skew moves the least
    # count up, so the entries at it fall below.
    summary = []
    for name, counts in totals.items():
        early = sum(counts[:4 + options.skew])
        exact = counts[4 + options.skew]
        summary.append("%s early %d exact %d later %d" % (name, early, exact, sum(counts) - early - exact))
        if early:
            problems.append("%d %s came before the least count" % (early, name))
        if not exact:
            problems.append("no %s at the least count" % name)

    print("drain entry monitor: %s" % ", ".join(summary))
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
