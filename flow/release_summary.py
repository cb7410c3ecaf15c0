#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_summary.py  Place-and-route results over the release seeds
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

# timeout(1) exits 124 when it stops nextpnr, and 137 when it has to kill it
STOPPED = {"124", "137"}
CLOCK_ROW = re.compile(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+(PASS|FAIL)")


def last_result(path):
    """PASS or FAIL from the closing line of a check summary."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError:
        return "not run"
    for line in reversed(lines):
        if ": PASS" in line or ": FAIL" in line:
            return "PASS" if ": PASS" in line else "FAIL"
    return "unparsed"


def main():
    parser = argparse.ArgumentParser(description="Summarise the release place-and-route seeds")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--seeds", required=True, help="space-separated seeds, committed one included")
    parser.add_argument("--limit", default="its", help="time limit of one seed, for the summary")
    parser.add_argument("--output", help="write the summary here as well")
    args = parser.parse_args()

    seeds = args.seeds.split()
    lines = [f"{'Seed':>6}  {'Role':<9}  {'Result':<6}  Worst clock (achieved of target MHz), hold"]
    passed = {}
    for seed in seeds:
        folder = os.path.join(args.flow, f"seed{seed}")
        role = "committed" if seed == args.committed else "other"
        summary = os.path.join(folder, "timing.txt")
        ok = os.path.exists(os.path.join(folder, "timing.ok"))
        if os.path.exists(summary):
            worst = None
            hold = ""
            with open(summary) as handle:
                for line in handle:
                    row = CLOCK_ROW.match(line)
                    if row:
                        name, target, achieved = row.group(1), row.group(2), row.group(3)
                        margin = float(achieved) / float(target)
                        if worst is None or margin < worst[0]:
                            worst = (margin, name, achieved, target)
                    if line.startswith("hold:"):
                        hold = line.split(",")[1].strip() if "," in line else line.strip()
            if worst:
                detail = f"{worst[1]} ({worst[2]} of {worst[3]}), {hold}"
            detail += f", crossings {last_result(os.path.join(folder, 'crossings.txt'))}"
            detail += f", lanes {last_result(os.path.join(folder, 'lanes.txt'))}"
            detail += f", reset {last_result(os.path.join(folder, 'reset.txt'))}"
            detail += f", LUT permutations {last_result(os.path.join(folder, 'lutperm.txt'))}"
        else:
            # A seed without a routed result gives no figures, in particular
            # none of the placer's estimates from its log
            try:
                with open(os.path.join(folder, "nextpnr.status")) as handle:
                    status = handle.read().strip()
            except OSError:
                status = None
            placed = os.path.exists(os.path.join(folder, "placed.json"))
            if status in STOPPED:
                detail = f"routing stopped at {args.limit} time limit, no routed result"
            elif status is not None:
                detail = f"nextpnr exited with status {status}, no routed result"
            elif not placed and os.path.exists(os.path.join(folder, "place.log")):
                detail = "placement stopped or failed, no placed result"
            else:
                detail = "not run"
        passed[seed] = ok
        lines.append(f"{seed:>6}  {role:<9}  {'PASS' if ok else 'FAIL':<6}  {detail}")

    others = [seed for seed in seeds if seed != args.committed]
    release_ok = passed.get(args.committed, False) and any(passed[seed] for seed in others)
    lines.append(f"release-pnr: {'PASS' if release_ok else 'FAIL'}, committed seed "
                 f"{'met' if passed.get(args.committed) else 'missed'}, "
                 f"{sum(passed[seed] for seed in others)} of {len(others)} other seeds met")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if release_ok else 1


if __name__ == "__main__":
    sys.exit(main())
