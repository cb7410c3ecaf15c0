#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_recovery.py  core_reset release paths with network insertion added
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Netlist, normalise  # noqa: E402
from lane_slack import LaneError, constraints, pin_limits  # noqa: E402
from routed_timing import TIMING_DB, RoutedTiming, TimingError  # noqa: E402

CLOCK = "clocks.core_clk"
CLOCK_PINS = ("CLK", "CLKA", "CLKB")


def main():
    parser = argparse.ArgumentParser(description="Setup slack of the core_reset release with its network delay")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--routed", help="routed netlist, by default routed.json beside the report")
    parser.add_argument("--route-delays", help="route delay dump, by default route_delays.json beside the report")
    parser.add_argument("--timing-db", default=TIMING_DB)
    parser.add_argument("--net", default="core_reset", help="reset net on the primary network")
    parser.add_argument("--insertion", type=float, default=2.0,
                        help="primary network insertion in ns, assumed (I/O Timing Budgets 3.1)")
    args = parser.parse_args()

    folder = os.path.dirname(args.report)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        clocks = {normalise(name): values for name, values in report["fmax"].items()}
        period = 1000.0 / clocks[CLOCK]["constraint"]
        with open(args.routed or os.path.join(folder, "routed.json")) as handle:
            routed = json.load(handle)
        netlist = Netlist(routed, {CLOCK: CLOCK})
        timing = RoutedTiming(netlist, args.route_delays or os.path.join(folder, "route_delays.json"),
                              args.timing_db)
        table = constraints(args.timing_db)
    except (OSError, ValueError, KeyError, TypeError, TimingError) as error:
        print(f"reset_recovery: FAIL, cannot read the report, routed netlist, route delays or timing database: {error}")
        return 1

    # Reset buffer and the register that drives it
    module = next(iter(routed["modules"].values()))
    bits = module["netnames"].get(args.net, {}).get("bits", [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        print(f"reset_recovery: FAIL, no one-bit net {args.net} in the routed netlist")
        return 1
    buffer = netlist.drivers.get(bits[0])
    if buffer is None or netlist.cells[buffer[0]]["type"] != "DCCA":
        print(f"reset_recovery: FAIL, {args.net} is not driven by a DCCA ({buffer})")
        return 1
    source = netlist.drivers.get(netlist.bit(buffer[0], "CLKI"))
    if source is None or netlist.cells[source[0]]["type"] != "TRELLIS_FF" or \
            netlist.clock(source[0], "CLK") != CLOCK:
        print(f"reset_recovery: FAIL, {buffer[0]} is not fed by a core_clk register ({source})")
        return 1

    # Arrivals with and without the insertion, from the register through the buffer
    try:
        start = timing.clock_to_output(*source)
        buffer_input = start + timing.route[(buffer[0], "CLKI")]
        results = {}
        for insertion in (0.0, args.insertion):
            results[insertion], _ = timing.forward({(buffer[0], "CLKO"): buffer_input + insertion})
    except (KeyError, TimingError) as error:
        print(f"reset_recovery: FAIL, {error}")
        return 1

    # Setup slack at every clocked input of the release cone
    failures = []
    slacks = {}
    others = set()
    try:
        for (cell, port), time in results[args.insertion].items():
            kind = netlist.cells[cell]["type"]
            if kind not in ("TRELLIS_FF", "DP16KD") or port in CLOCK_PINS:
                continue
            side = "A" if port.rstrip("0123456789").endswith("A") else "B"
            capture = netlist.clock(cell, "CLK" if kind == "TRELLIS_FF" else f"CLK{side}")
            if capture != CLOCK:
                others.add(capture)
                continue
            setup = pin_limits(table, kind, port)[0]
            slacks[(cell, port)] = (period - setup - results[0.0][(cell, port)],
                                    period - setup - time)
    except LaneError as error:
        print(f"reset_recovery: FAIL, {error}")
        return 1
    if not slacks:
        failures.append(f"{args.net} reaches no core_clk input")

    # Without the insertion no arrival may be later than nextpnr's own
    reported = {}
    for entry in report.get("detailed_net_timings", []):
        for endpoint in entry["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            reported[key] = max(reported.get(key, -1.0), max(endpoint["delay"]))
    compared = [key for key in slacks if key in reported]
    later = [key for key in compared if results[0.0][key] > reported[key] + 0.002]
    if not compared:
        failures.append("the report has no detailed net timings")
    elif later:
        failures.append(f"{len(later)} inputs arrive later than nextpnr reports, first {later[0][0]}.{later[0][1]}")

    kinds = {}
    for cell, port in slacks:
        label = "LSR" if port == "LSR" else "CE" if port == "CE" else "data"
        kinds[label] = kinds.get(label, 0) + 1
    print(f"Release of {args.net} from {source[0]} through {buffer[0]}, core_clk {period:.1f} ns, "
          f"network insertion {args.insertion:.2f} ns assumed")
    print("inputs: " + ", ".join(f"{count} {label}" for label, count in sorted(kinds.items())) +
          f", {len(compared)} of them compared with nextpnr's arrivals")
    if others:
        print("not timed here, other capture clocks: " + ", ".join(sorted(str(name) for name in others)))
    if slacks:
        worst = min(slacks, key=lambda key: slacks[key][1])
        print(f"worst input {worst[0]}.{worst[1]}: slack {slacks[worst][0]:.3f} ns without the insertion, "
              f"{slacks[worst][1]:.3f} ns with it (nextpnr's latest arrival there "
              f"{reported.get(worst, float('nan')):.3f} ns)")
        if slacks[worst][1] < 0.0:
            failures.append(f"{sum(1 for value in slacks.values() if value[1] < 0.0)} inputs miss setup "
                            f"with the insertion, worst {slacks[worst][1]:.3f} ns")
    if failures:
        print(f"reset_recovery: FAIL, {'; '.join(failures)}")
        return 1
    print(f"reset_recovery: PASS, {len(slacks)} inputs, worst slack {slacks[worst][1]:.3f} ns "
          f"with {args.insertion:.2f} ns insertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
