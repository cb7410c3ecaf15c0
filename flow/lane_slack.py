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
from routed_timing import RoutedTiming, TimingError  # noqa: E402

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
CLOCK = "clocks.core_clk"
LANES = [(f"decap {index}", f"subsystem.decap[{index}].") for index in range(4)] + \
        [(f"encap {index}", f"subsystem.encap[{index}].") for index in range(4)] + \
        [("drops", "subsystem.drops.")]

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


def path_inputs(pin, before):
    """Cell inputs along the recorded path into a pin."""
    inputs = []
    while pin in before:
        previous = before[pin]
        if previous[0] != pin[0]:
            inputs.append(pin)
        pin = previous
    return inputs


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each lane on core_clk")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--routed", help="routed netlist, by default routed.json beside the report")
    parser.add_argument("--route-delays", help="route delay dump of flow/route_delays.py, "
                        "by default route_delays.json beside the report")
    parser.add_argument("--timing-db", default=TIMING_DB)
    parser.add_argument("--skew-margin", type=float, default=0.1,
                        help="assumed clock skew taken off the hold slack, as in check_timing.py")
    parser.add_argument("--output", help="write the table here as well")
    parser.add_argument("--rst", help="write the table here as a reStructuredText table for a run record")
    args = parser.parse_args()

    routed_path = args.routed or os.path.join(os.path.dirname(args.report), "routed.json")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        clocks = {normalise(name): values for name, values in report["fmax"].items()}
        period = 1000.0 / clocks[CLOCK]["constraint"]
        achieved = clocks[CLOCK]["achieved"]
        report["detailed_net_timings"]
        with open(routed_path) as handle:
            netlist = Netlist(json.load(handle), {CLOCK: CLOCK})
        table = constraints(args.timing_db)
        timing = RoutedTiming(netlist, args.route_delays or os.path.join(os.path.dirname(args.report),
                                                                         "route_delays.json"), args.timing_db)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, TimingError) as error:
        print(f"lane_slack: FAIL, cannot read the report, routed netlist, route delays or timing database: {error}")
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
    for label, prefix in LANES:
        inside = {key: value for key, value in slacks.items() if key[0].startswith(prefix)}
        if not inside:
            failures.append(f"{label} has no timed input")
            say(f"{label:<9} {0:>6} {'--':>9} {'--':>7} {'--':>8}  FAIL no timed input")
            continue
        setup_key = min(inside, key=lambda key: inside[key][0])
        hold_key = min(inside, key=lambda key: inside[key][1])
        rows[label] = (inside[setup_key][0], inside[hold_key][1])
        frequency = 1000.0 / (period - inside[setup_key][0])
        say(f"{label:<9} {len(inside):>6} {inside[setup_key][0]:>9.3f} {frequency:>7.1f} "
            f"{inside[hold_key][1]:>8.3f}  "
            f"{setup_key[0][len(prefix):]}.{setup_key[1]}")

    # Arrivals from every core_clk start point must be nextpnr's own
    starts = {}
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output" or not bits or not isinstance(bits[0], int):
                continue
            if (cell["type"] == "TRELLIS_FF" or (cell["type"] == "DP16KD" and port.startswith("DO"))) \
                    and netlist.launches(bits[0]) == frozenset({CLOCK}):
                starts[(name, port)] = timing.clock_to_output(name, port)
    try:
        reached, _ = timing.forward(starts)
    except TimingError as error:
        print(f"lane_slack: FAIL, {error}")
        return 1
    compared = mismatched = 0
    for (cell, port, launch, capture), (late, _, shared, _) in paths.items():
        if launch != CLOCK or capture != CLOCK or shared:
            continue
        compared += 1
        if abs(reached.get((cell, port), -100.0) - late) > 0.002:
            mismatched += 1
    if compared == 0 or mismatched:
        failures.append(f"the routed delays give another arrival than nextpnr at {mismatched} of {compared} inputs")

    # Drain loop: slot memory output to the drain's registers, and the
    # drain's registers to the slot read address
    say("")
    say(f"{'Lane':<9} {'Decision':>9} {'Logic':>6} {'Route':>6} {'Levels':>6} {'Address':>8} "
        f"{'Output to address':>17}  Worst decision input (drain loop, ns)")
    drains = {}
    for index in range(4):
        prefix = f"subsystem.decap[{index}].unit.slots."
        blocks = [name for name, cell in netlist.cells.items()
                  if cell["type"] == "DP16KD" and name.startswith(prefix)]
        outputs = {(block, port): timing.clock_to_output(block, port) for block in blocks
                   for port, bits in netlist.cells[block]["connections"].items()
                   if re.match(r"^DO[AB]\d+$", port) and bits and isinstance(bits[0], int)}
        address = {(block, port) for block in blocks for port in netlist.cells[block]["connections"]
                   if re.match(r"^AD[AB]\d+$", port) and netlist.bit(block, port) is not None}
        timed_address = [key for key in address if key in slacks]
        if not outputs or not timed_address:
            failures.append(f"decap lane {index} drain loop has no slot memory or no timed read address")
            say(f"decap {index:<3} {'--':>9} {'--':>6} {'--':>6} {'--':>6} {'--':>8} {'--':>17}  FAIL not found")
            continue
        try:
            loop, before = timing.forward(outputs)
        except TimingError as error:
            print(f"lane_slack: FAIL, {error}")
            return 1
        decision = {}
        for key, time in loop.items():
            cell = netlist.cells[key[0]]
            if key in slacks or (cell["type"] in ("TRELLIS_FF", "DP16KD") and key[1] not in ("CLK", "CLKA", "CLKB")):
                setup = pin_limits(table, cell["type"], key[1])[0]
                decision[key] = period - setup - time
        if not decision:
            failures.append(f"decap lane {index} slot memory output reaches no register")
            continue
        worst = min(decision, key=decision.get)
        inputs = path_inputs(worst, before)
        route = sum(timing.route[key] for key in inputs)
        logic = loop[worst] - route
        levels = len(inputs) - 1
        through = "yes" if address & set(loop) else "no"
        drains[index] = (decision[worst], levels, slacks[min(timed_address, key=lambda key: slacks[key][0])][0])
        say(f"decap {index:<3} {decision[worst]:>9.3f} {logic:>6.3f} {route:>6.3f} {levels:>6} "
            f"{slacks[min(timed_address, key=lambda key: slacks[key][0])][0]:>8.3f} {through:>17}  "
            f"{worst[0]}.{worst[1]}")

    say("")
    if failures:
        say(f"lane_slack: FAIL, {'; '.join(failures)}")
    else:
        say(f"lane_slack: PASS, {len(rows)} lanes and units, worst core_clk setup slack {worst_all:.3f} ns as in the report")
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.rst:
        write_rst(args.rst, rows, drains, period)
    return 1 if failures else 0


def write_rst(path, rows, drains, period):
    """Slack table in the layout of the run records."""
    rule = "=======  =======  =====  =======  ========  ======  =======\n"
    text = rule + "Lane     Setup    MHz    Hold     Decision  Levels  Address\n" + rule
    for label, (setup, hold) in rows.items():
        kind, _, index = label.partition(" ")
        drain = drains.get(int(index)) if kind == "decap" else None
        decision = f"{drain[0]:.3f}" if drain else "--"
        levels = str(drain[1]) if drain else "--"
        address = f"{drain[2]:.3f}" if drain else "--"
        text += (f"{label:<7}  {setup:<7.3f}  {1000.0 / (period - setup):<5.1f}  {hold:<7.3f}  "
                 f"{decision:<8}  {levels:<6}  {address}\n")
    text += rule
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
