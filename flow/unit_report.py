#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_report.py  Per-unit LUT, FF and EBR counts from yosys stat
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Units reported on their own line, by module name
UNITS = ["rgmii_port", "host_bridge", "reset_controller", "clock_plant",
         "iptfs_subsystem", "sa_context", "inner_classifier", "encap_lane",
         "decap_lane", "register_file", "trace_capture", "drop_counters",
         "event_counters", "sram_1r1w_ecc", "sdram_controller"]

# Units reported per instance as well, lanes by their TUNNEL parameter
INSTANCE_UNITS = ["encap_lane", "decap_lane", "drop_counters", "trace_capture"]
TUNNEL = re.compile(r"\\TUNNEL=s32'([01]+)")


def base_module(name):
    # $paramod$<hash>\decap_lane or $paramod\decap_lane\TUNNEL=... forms
    name = name.lstrip("\\")
    if name.startswith("$paramod"):
        parts = name.split("\\")
        return parts[1] if len(parts) > 1 else name
    return name


def main():
    parser = argparse.ArgumentParser(description="Summarise a hierarchical yosys stat by unit")
    parser.add_argument("stat_json")
    parser.add_argument("--top", default="shoal_top")
    args = parser.parse_args()

    try:
        with open(args.stat_json) as handle:
            text = handle.read()
        stat = json.loads(text[text.index("{"):])
        modules = stat["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_report: FAIL, cannot read {args.stat_json}: {error}")
        return 1

    names = {name.lstrip("\\"): name for name in modules}
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        cells = modules[names[name]].get("num_cells_by_type", {})
        counts = {"LUT": 0, "FF": 0, "EBR": 0, "DSP": 0}
        for cell, count in cells.items():
            cell = cell.lstrip("\\")
            if cell == "LUT4":
                counts["LUT"] += count
            elif cell == "CCU2C" or cell == "TRELLIS_DPR16X4":
                counts["LUT"] += 2 * count
            elif cell == "TRELLIS_FF":
                counts["FF"] += count
            elif cell == "DP16KD":
                counts["EBR"] += count
            elif cell in ("MULT18X18D", "ALU54B"):
                counts["DSP"] += count
            elif cell in names:
                below = total(cell)
                for key in counts:
                    counts[key] += count * below[key]
        totals[name] = counts
        return counts

    if args.top not in names:
        print(f"unit_report: FAIL, top {args.top} not in the statistics")
        return 1
    grand = total(args.top)

    # Instances of each unit across the design
    instances = {}

    def walk(name, multiplier):
        for cell, count in modules[names[name]].get("num_cells_by_type", {}).items():
            cell = cell.lstrip("\\")
            if cell in names:
                unit = base_module(cell)
                entry = instances.setdefault(unit, {"count": 0, "LUT": 0, "FF": 0, "EBR": 0})
                entry["count"] += multiplier * count
                below = total(cell)
                for key in ("LUT", "FF", "EBR"):
                    entry[key] += multiplier * count * below[key]
                walk(cell, multiplier * count)

    walk(args.top, 1)

    # One row per instance of the units that the release compares
    rows = []
    for unit in INSTANCE_UNITS:
        modules_of_unit = sorted(name for name in names if base_module(name) == unit)
        for name in modules_of_unit:
            label = unit
            if len(modules_of_unit) > 1:
                tunnel = TUNNEL.search(name)
                if tunnel is None:
                    print(f"unit_report: FAIL, cannot tell the instances of {unit} apart ({name})")
                    return 1
                label = f"{unit}[{int(tunnel.group(1), 2)}]"
            rows.append((label, total(name)))

    print(f"{'Unit':<20} {'Count':>5} {'LUT each':>9} {'FF each':>8} {'EBR each':>9} {'LUT total':>10} {'EBR total':>10}")
    for unit in UNITS:
        if unit not in instances:
            continue
        entry = instances[unit]
        count = entry["count"]
        print(f"{unit:<20} {count:>5} {entry['LUT'] // count:>9} {entry['FF'] // count:>8} "
              f"{entry['EBR'] // count:>9} {entry['LUT']:>10} {entry['EBR']:>10}")
    print(f"{args.top:<20} {1:>5} {grand['LUT']:>9} {grand['FF']:>8} {grand['EBR']:>9} "
          f"{grand['LUT']:>10} {grand['EBR']:>10}")
    print()
    print(f"{'Instance':<20} {'LUT':>9} {'FF':>8} {'EBR':>9}")
    for label, counts in sorted(rows):
        print(f"{label:<20} {counts['LUT']:>9} {counts['FF']:>8} {counts['EBR']:>9}")
    print(f"{args.top:<20} {grand['LUT']:>9} {grand['FF']:>8} {grand['EBR']:>9}")
    print()
    print(f"device LFE5U-85F: {grand['LUT']} of 83640 LUTs ({100.0 * grand['LUT'] / 83640:.1f} %), "
          f"{grand['EBR']} of 208 EBRs, {grand['DSP']} DSP cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
