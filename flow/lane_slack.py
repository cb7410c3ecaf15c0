#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_slack.py  Setup, hold and drain-loop slack of every lane
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Netlist, arrivals, normalise  # noqa: E402

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
CLOCK = "clocks.core_clk"
LANES = [("decap", index) for index in range(4)] + [("encap", index) for index in range(4)]

# nextpnr cell port to the pin names of the Trellis database
FAMILIES = {
    "TRELLIS_FF":   ("SLOGICB",),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD":       ("DP16KD:",),
    "IOLOGIC":      ("IOLOGIC:",),
    "SIOLOGIC":     ("IOLOGIC:",),
}
PIN_ALIASES = {"DI": "DI0", "M": "M0", "WD": "WD0"}


class LaneError(Exception):
    pass


def constraints(path):
    """Largest setup and hold of every cell type and pin, in ns."""
    with open(path) as handle:
        cells = json.load(handle)
    table = {}
    for kind, prefixes in FAMILIES.items():
        for name, entries in cells.items():
            if not any(name == prefix or (prefix.endswith(":") and name.startswith(prefix)) for prefix in prefixes):
                continue
            for entry in entries:
                if entry["type"] != "SetupHold":
                    continue
                pins = entry["pin"] if isinstance(entry["pin"], list) else [entry["pin"]]
                for pin in pins:
                    setup, hold = table.get((kind, pin), (0.0, 0.0))
                    table[(kind, pin)] = (max(setup, max(entry["setup"]) / 1000.0),
                                          max(hold, max(entry["hold"]) / 1000.0))
    return table


def pin_limits(table, kind, port):
    pin = PIN_ALIASES.get(port, port)
    if (kind, pin) not in table:
        raise LaneError(f"no setup and hold in the timing database for {kind} pin {port}")
    return table[(kind, pin)]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each lane on core_clk")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--routed", help="routed netlist, by default routed.json beside the report")
    parser.add_argument("--timing-db", default=TIMING_DB)
    parser.add_argument("--skew-margin", type=float, default=0.1,
                        help="assumed clock skew taken off the hold slack, as in check_timing.py")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    routed_path = args.routed or os.path.join(os.path.dirname(args.report), "routed.json")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        clocks = {normalise(name): values for name, values in report["fmax"].items()}
        period = 1000.0 / clocks[CLOCK]["constraint"]
        achieved = clocks[CLOCK]["achieved"]
        timings = report["detailed_net_timings"]
        with open(routed_path) as handle:
            netlist = Netlist(json.load(handle), {CLOCK: CLOCK})
        table = constraints(args.timing_db)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"lane_slack: FAIL, cannot read the report, routed netlist or timing database: {error}")
        return 1

    # Setup and hold slack of every core_clk input that core_clk launches
    paths, problems = arrivals(report, {CLOCK: CLOCK}, netlist)
    if problems:
        print(f"lane_slack: FAIL, {len(problems)} report inputs not matched to the routed netlist: {problems[0]}")
        return 1
    slacks = {}
    try:
        for (cell, port, launch, capture), (late, _, _, early) in paths.items():
            if launch != CLOCK or capture != CLOCK:
                continue
            setup, hold = pin_limits(table, netlist.cells[cell]["type"], port)
            slacks[(cell, port)] = (period - setup - late, early - hold - args.skew_margin)
    except LaneError as error:
        print(f"lane_slack: FAIL, {error}")
        return 1

    # The worst setup slack over all inputs must be nextpnr's own
    failures = []
    worst_all = min(value[0] for value in slacks.values()) if slacks else None
    reported = period - 1000.0 / achieved
    if worst_all is None or abs(worst_all - reported) > 0.02:
        failures.append(f"worst core_clk setup slack {worst_all} ns differs from nextpnr's {reported:.3f} ns")

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    say(f"Lane slack on core_clk ({period:.1f} ns), hold with {args.skew_margin:.2f} ns skew margin assumed, "
        f"from {args.report}")
    say("")
    say(f"{'Lane':<9} {'Inputs':>6} {'Setup':>9} {'MHz':>7} {'Hold':>8}  Worst setup input (slacks in ns)")
    rows = {}
    for kind, index in LANES:
        prefix = f"subsystem.{kind}[{index}]."
        inside = {key: value for key, value in slacks.items() if key[0].startswith(prefix)}
        if not inside:
            failures.append(f"{kind} lane {index} has no timed input")
            say(f"{kind} {index:<3} {0:>6} {'--':>9} {'--':>7} {'--':>8}  FAIL no timed input")
            continue
        setup_key = min(inside, key=lambda key: inside[key][0])
        hold_key = min(inside, key=lambda key: inside[key][1])
        rows[(kind, index)] = (inside[setup_key][0], inside[hold_key][1])
        frequency = 1000.0 / (period - inside[setup_key][0])
        say(f"{kind} {index:<3} {len(inside):>6} {inside[setup_key][0]:>9.3f} {frequency:>7.1f} "
            f"{inside[hold_key][1]:>8.3f}  "
            f"{setup_key[0][len(prefix):]}.{setup_key[1]}")

    # Drain loop: slot memory output to the drain's registers, and the
    # drain's registers to the slot read address
    say("")
    say(f"{'Lane':<9} {'Decision':>11} {'Address':>10} {'Output to address':>17}  Worst decision input "
        f"(drain loop slacks in ns)")
    for index in range(4):
        prefix = f"subsystem.decap[{index}].unit.slots."
        blocks = [name for name, cell in netlist.cells.items()
                  if cell["type"] == "DP16KD" and name.startswith(prefix)]
        if not blocks:
            failures.append(f"decap lane {index} has no slot memory block")
            say(f"decap {index:<3} {'--':>11} {'--':>10} {'--':>17}  FAIL no slot memory block")
            continue
        decision = set()
        for block in blocks:
            for port, bits in netlist.cells[block]["connections"].items():
                if re.match(r"^DO[AB]\d+$", port) and bits and isinstance(bits[0], int):
                    decision |= netlist.endpoints_from(bits[0])
        address = {(block, port) for block in blocks for port in netlist.cells[block]["connections"]
                   if re.match(r"^AD[AB]\d+$", port) and netlist.bit(block, port) is not None}
        timed_decision = [key for key in decision if key in slacks]
        timed_address = [key for key in address if key in slacks]
        if not timed_decision or not timed_address:
            failures.append(f"decap lane {index} drain loop has no timed path")
            say(f"decap {index:<3} {'--':>11} {'--':>10} {'--':>17}  FAIL drain loop not timed")
            continue
        worst_decision = min(timed_decision, key=lambda key: slacks[key][0])
        worst_address = min(timed_address, key=lambda key: slacks[key][0])
        through = "yes" if decision & address else "no"
        say(f"decap {index:<3} {slacks[worst_decision][0]:>11.3f} {slacks[worst_address][0]:>10.3f} "
            f"{through:>17}  {worst_decision[0]}.{worst_decision[1]}")

    say("")
    if failures:
        say(f"lane_slack: FAIL, {'; '.join(failures)}")
    else:
        say(f"lane_slack: PASS, {len(rows)} lanes, worst core_clk setup slack {worst_all:.3f} ns as in the report")
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
