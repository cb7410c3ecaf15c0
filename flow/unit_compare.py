#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_compare.py  Unit sizes of two per-unit reports side by side
# ---------------------------------------------------------------------------

import argparse
import re
import sys

LANES = [f"{unit}[{tunnel}]" for unit in ("encap_lane", "decap_lane") for tunnel in range(4)]
COMPARED = LANES + ["drop_counters", "trace_capture", "shoal_top"]
NEW_UNITS = {"drop_counters"}
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$")


def instances(path):
    """Instance rows of a units report: name -> (LUT, EBR)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not any(line.startswith("Instance ") for line in lines):
        raise ValueError(f"{path} has no instance table (written by an older flow/unit_report.py)")
    rows = {}
    inside = False
    for line in lines:
        if line.startswith("Instance "):
            inside = True
            continue
        if inside:
            if not line.strip():
                break
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed instance row '{line}'")
            rows[match.group(1)] = (int(match.group(2)), int(match.group(4)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare two per-unit reports of make units")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    try:
        before = instances(args.before)
        after = instances(args.after)
    except (OSError, ValueError) as error:
        print(f"unit_compare: FAIL, {error}")
        return 1

    problems = []
    lines = [f"{'Unit':<16} {'LUT ' + args.before_name:>12} {'LUT ' + args.after_name:>12} {'Change':>9} "
             f"{'EBR ' + args.before_name:>12} {'EBR ' + args.after_name:>12}"]
    for name in COMPARED:
        if name not in after:
            problems.append(f"{name} missing from {args.after}")
            continue
        if name not in before and name not in NEW_UNITS:
            problems.append(f"{name} missing from {args.before}")
            continue
        lut_after, ebr_after = after[name]
        if name in before:
            lut_before, ebr_before = before[name]
            change = f"{100.0 * (lut_after - lut_before) / lut_before:+.1f} %" if lut_before else "--"
        else:
            lut_before = ebr_before = "--"
            change = "new"
        lines.append(f"{name:<16} {lut_before:>12} {lut_after:>12} {change:>9} {ebr_before:>12} {ebr_after:>12}")

    # Every decap lane may grow by at most a tenth of its LUTs
    growth = []
    for name in LANES:
        if name.startswith("decap_lane") and name in before and name in after:
            lut_before, lut_after = before[name][0], after[name][0]
            growth.append(((lut_after - lut_before) / lut_before, name))
            if 10 * lut_after > 11 * lut_before:
                problems.append(f"{name} grows from {lut_before} to {lut_after} LUTs, more than a tenth")

    if growth:
        largest, lane = max(growth)
        lines.append(f"largest decap lane growth {100.0 * largest:+.2f} % ({lane}), limit +10.00 %")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"unit_compare: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
