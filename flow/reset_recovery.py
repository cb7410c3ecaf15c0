#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_recovery.py  core_reset release paths with network insertion added
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Netlist, arrivals, normalise  # noqa: E402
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

    # Arrivals without the insertion, from the register through the buffer
    try:
        start = timing.clock_to_output(*source)
        buffer_input = start + timing.route[(buffer[0], "CLKI")]
        modelled, _ = timing.forward({(buffer[0], "CLKO"): buffer_input})
    except (KeyError, TimingError) as error:
        print(f"reset_recovery: FAIL, {error}")
        return 1

    # The same model from every core_clk register, and nextpnr's arrivals
    starts = {}
    for name, cell in netlist.cells.items():
        for port, port_bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output" or not port_bits or not isinstance(port_bits[0], int):
                continue
            if (cell["type"] == "TRELLIS_FF" or (cell["type"] == "DP16KD" and port.startswith("DO"))) \
                    and netlist.launches(port_bits[0]) == frozenset({CLOCK}):
                starts[(name, port)] = timing.clock_to_output(name, port)
    try:
        every_path, _ = timing.forward(starts)
    except (KeyError, TimingError) as error:
        print(f"reset_recovery: FAIL, {error}")
        return 1
    paths, problems = arrivals(report, {CLOCK: CLOCK}, netlist)
    if problems:
        print(f"reset_recovery: FAIL, {len(problems)} report inputs not matched to the routed netlist: {problems[0]}")
        return 1
    reported = {(cell, port): (late, shared) for (cell, port, launch, capture), (late, _, shared, _) in paths.items()
                if launch == CLOCK and capture == CLOCK}

    # Clocked core_clk inputs of the release cone
    failures = []
    setups = {}
    others = set()
    try:
        for (cell, port) in modelled:
            kind = netlist.cells[cell]["type"]
            if kind not in ("TRELLIS_FF", "DP16KD") or port in CLOCK_PINS:
                continue
            side = "A" if port.rstrip("0123456789").endswith("A") else "B"
            capture = netlist.clock(cell, "CLK" if kind == "TRELLIS_FF" else f"CLK{side}")
            if capture != CLOCK:
                others.add(capture)
                continue
            setups[(cell, port)] = pin_limits(table, kind, port)[0]
    except LaneError as error:
        print(f"reset_recovery: FAIL, {error}")
        return 1
    if not setups:
        failures.append(f"{args.net} reaches no core_clk input")

    # The slack is taken on the model's arrival along the reset paths alone.
    # The model is trusted there only where, followed from every core_clk
    # register, it gives nextpnr's own arrival, later or earlier. An input
    # that another clock also reaches is listed once with the latest of
    # all, so there the model may only be earlier.
    unreported = [key for key in setups if key not in reported]
    differing = [key for key in setups if key in reported and not reported[key][1] and
                 abs(every_path[key] - reported[key][0]) > 0.002]
    model_later = [key for key in setups if key in reported and reported[key][1] and
                   every_path[key] > reported[key][0] + 0.002]
    shared = sum(1 for key in setups if key in reported and reported[key][1])
    if unreported:
        failures.append(f"{len(unreported)} inputs have no core_clk arrival in the report, first "
                        f"{unreported[0][0]}.{unreported[0][1]}")
    if differing:
        gap = max(differing, key=lambda key: abs(every_path[key] - reported[key][0]))
        failures.append(f"the model gives another arrival than nextpnr at {len(differing)} inputs, worst "
                        f"{gap[0]}.{gap[1]} ({every_path[gap]:.3f} against {reported[gap][0]:.3f} ns)")
    if model_later:
        failures.append(f"{len(model_later)} inputs that other clocks also reach arrive later in the model "
                        f"than nextpnr reports, first {model_later[0][0]}.{model_later[0][1]}")
    slacks = {key: period - setups[key] - modelled[key] - args.insertion for key in setups}

    kinds = {}
    for cell, port in setups:
        label = "LSR" if port == "LSR" else "CE" if port == "CE" else "data"
        kinds[label] = kinds.get(label, 0) + 1
    print(f"Release of {args.net} from {source[0]} through {buffer[0]}, core_clk {period:.1f} ns, "
          f"network insertion {args.insertion:.2f} ns assumed")
    print("inputs: " + ", ".join(f"{count} {label}" for label, count in sorted(kinds.items())) +
          f", {len(setups) - len(unreported) - shared} of them compared with nextpnr's arrival both ways, "
          f"{shared} reached by other clocks too and compared one way")
    if others:
        print("not timed here, other capture clocks: " + ", ".join(sorted(str(name) for name in others)))
    if slacks:
        worst = min(slacks, key=slacks.get)
        print(f"worst input {worst[0]}.{worst[1]}: reset path arrival {modelled[worst]:.3f} ns "
              f"(latest of every path {every_path[worst]:.3f} ns, nextpnr "
              f"{reported.get(worst, (float('nan'),))[0]:.3f} ns), slack "
              f"{slacks[worst] + args.insertion:.3f} ns without the insertion, {slacks[worst]:.3f} ns with it")
        if slacks[worst] < 0.0:
            failures.append(f"{sum(1 for value in slacks.values() if value < 0.0)} inputs miss setup "
                            f"with the insertion, worst {slacks[worst]:.3f} ns")
    if failures:
        print(f"reset_recovery: FAIL, {'; '.join(failures)}")
        return 1
    print(f"reset_recovery: PASS, {len(slacks)} inputs, worst slack {slacks[worst]:.3f} ns "
          f"with {args.insertion:.2f} ns insertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
