#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_timing.py  Setup and hold check of a nextpnr report
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Hold slack kept for the skew of a primary network, which neither nextpnr
# nor this check models
SKEW_ALLOWANCE = 0.1

# nextpnr cell type to Trellis timing family
FAMILY = {
    "TRELLIS_FF":   ("SLOGICB",),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD":       ("DP16KD:",),
    "IOLOGIC":      ("IOLOGIC:",),
    "SIOLOGIC":     ("IOLOGIC:",),
}

# Loads that a global network serving clock pins only may have
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

NETWORK = re.compile(r"G_(UL|UR|LL|LR)PCLK(\d+)$")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"?([^"\s]+)"?\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)


def normalise(name):
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def lpf_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = FREQUENCY.match(line.split("#")[0])
            if match:
                clocks[match.group(2)] = float(match.group(3))
    return clocks


def reference_only(routed, name):
    """True when every load of the clock net is a PLL reference input, so
    the clock has no timed path of its own."""
    module = next(iter(routed["modules"].values()))
    bits = set()
    for net, info in module["netnames"].items():
        if normalise(net) == name:
            bits.update(bit for bit in info["bits"] if isinstance(bit, int))
    loads = []
    for cell in module["cells"].values():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if any(bit in bits for bit in connected):
                loads.append((cell["type"], port))
    return bool(loads) and all(load == ("EHXPLLL", "CLKI") for load in loads)


def timing_families(path):
    """Minimum clock-to-output per family and the hold time of each input pin,
    in ns. A pin takes the largest hold of the family's modes."""
    with open(path) as handle:
        cells = json.load(handle)
    result = {}
    for cell_type, prefixes in FAMILY.items():
        clock_to_out = []
        hold = {}
        for name, entries in cells.items():
            if not any(name == prefix or (prefix.endswith(":") and name.startswith(prefix))
                       for prefix in prefixes):
                continue
            for entry in entries:
                if entry["type"] == "IOPath" and "CLK" in entry["from_pin"]:
                    clock_to_out.append(min(entry["rising"] + entry["falling"]))
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    pin = entry["pin"]
                    hold[pin] = max(hold.get(pin, 0.0), max(entry["hold"]) / 1000.0)
        result[cell_type] = (min(clock_to_out) / 1000.0 if clock_to_out else 0.0, hold)
    return result


def pin_hold(families, cell_type, port):
    """Hold time of a nextpnr port. The database numbers the paired pins of a
    slice (M0 and M1, WD0 and WD1) where nextpnr has one port (M, WD)."""
    hold = families[cell_type][1]
    if port in hold:
        return hold[port]
    paired = [value for pin, value in hold.items() if pin.rstrip("0123456789") == port]
    if paired:
        return max(paired)
    raise KeyError(f"no hold time for {cell_type}.{port} in the timing database")


# ---------------------------------------------------------------------------
# Hold analysis
# ---------------------------------------------------------------------------

class Netlist:
    """Cells, net names and global networks of a routed netlist."""

    def __init__(self, routed):
        self.module = next(iter(routed["modules"].values()))
        self.out_of_context = str(self.module.get("settings", {}).get("arch.ooc", "0")).strip("0 ") != ""
        self.types = {name: cell["type"] for name, cell in self.module["cells"].items()}
        self.names = {}
        self.attributes = {}
        for net, info in self.module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(net)
                    self.attributes.setdefault(bit, {}).update(info.get("attributes", {}))
        self.exact = {name: bit for bit, names in self.names.items() for name in names}
        self.bit_of = {normalise(name): bit for name, bit in self.exact.items()}
        self.loads = {}
        self.driver = {}
        for name, cell in self.module["cells"].items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads.setdefault(bit, []).append((name, port))

    def bit(self, name):
        return self.exact.get(name, self.bit_of.get(normalise(name)))

    def is_global(self, name):
        bit = self.bit(name)
        return self.out_of_context or (bit is not None and "ECP5_IS_GLOBAL" in self.attributes.get(bit, {}))

    def buffer_input(self, name):
        """Name of the net that feeds the clock buffer driving this net, if any."""
        bit = self.bit(name)
        cell, port = self.driver.get(bit, (None, None))
        if cell is None or self.types[cell] != "DCCA" or port != "CLKO":
            return None
        source = self.module["cells"][cell]["connections"]["CLKI"][0]
        return normalise(min(self.names.get(source, [str(source)]), key=len))

    def networks(self):
        """Global network of every global net, from its routed wires."""
        result = []
        for bit, attributes in self.attributes.items():
            if "ECP5_IS_GLOBAL" not in attributes:
                continue
            name = min(self.names[bit], key=len)
            found = {}
            for wire in attributes.get("ROUTING", "").split(";")[0::3]:
                match = NETWORK.search(wire.strip())
                if match:
                    found.setdefault(int(match.group(2)), set()).add(match.group(1))
            logic = sorted({f"{self.types[cell]}.{port}" for cell, port in self.loads.get(bit, [])
                            if (self.types[cell], port) not in CLOCK_PINS})
            result.append((name, found, logic))
        return result


def hold_analysis(report, netlist, families):
    """Hold slack at every clocked input reached from a register of its own
    clock. The report gives each endpoint its earliest arrival, counted from
    the clock source and including the launch clock's routing and the
    clock-to-output time. nextpnr gives a global net no routing delay, so on
    a global clock the capture edge is at zero and the slack is the arrival
    less the pin's hold time, as in nextpnr's own check. The capture clock's
    routing on general routing is not in the report, so such clocks are
    returned as unchecked."""
    checks = []
    unchecked = set()
    for entry in report["detailed_net_timings"]:
        launch = entry["event"]
        if launch == "<async>":
            continue
        for endpoint in entry["endpoints"]:
            cell_type = netlist.types.get(endpoint["cell"])
            if cell_type not in FAMILY or endpoint["event"] != launch:
                continue
            if endpoint["port"] in ("CLK", "LSR"):
                continue
            clock = launch.split()[-1]
            if not netlist.is_global(clock):
                unchecked.add(normalise(clock))
                continue
            slack = min(endpoint["delay"]) - pin_hold(families, cell_type, endpoint["port"])
            checks.append((slack, entry["net"], endpoint["cell"], endpoint["port"], launch))

    registers = sum(1 for cell_type in netlist.types.values() if cell_type == "TRELLIS_FF")
    return checks, registers, unchecked


def nextpnr_hold_violations(path):
    """Hold violations that nextpnr itself reported, from its log."""
    with open(path) as handle:
        counts = HOLD_COUNT.findall(handle.read())
    return int(counts[-1]) if counts else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr JSON report for setup and hold")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--lpf", help="LPF whose FREQUENCY constraints must all be met")
    parser.add_argument("--expect", action="append", default=[],
                        help="NAME=MHZ clock that must be met, for out-of-context runs")
    parser.add_argument("--routed", help="nextpnr --write netlist, for the hold analysis")
    parser.add_argument("--no-hold", action="store_true",
                        help="skip the hold analysis (diagnostic runs only)")
    parser.add_argument("--log", help="nextpnr log of the run, by default nextpnr.log beside the report")
    parser.add_argument("--timing-db", default=TIMING_DB)
    parser.add_argument("--summary", help="write the summary here as well")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    # Inputs
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_timing: FAIL, cannot parse report {args.report}: {error}")
        return 1

    expected = {}
    if args.lpf:
        try:
            expected.update(lpf_clocks(args.lpf))
        except OSError as error:
            print(f"check_timing: FAIL, cannot read {args.lpf}: {error}")
            return 1
    for item in args.expect:
        name, _, value = item.partition("=")
        expected[name] = float(value)
    if not expected:
        print("check_timing: FAIL, no expected clocks given")
        return 1

    routed = None
    if args.routed:
        try:
            with open(args.routed) as handle:
                routed = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"check_timing: FAIL, cannot read routed netlist {args.routed}: {error}")
            return 1

    netlist = Netlist(routed) if routed is not None else None

    # Setup
    wanted = {normalise(name) for name in expected}
    reported = {}
    for name, values in fmax.items():
        key = normalise(name)
        if key not in wanted and netlist is not None and netlist.buffer_input(name) in wanted:
            key = netlist.buffer_input(name)
        reported[key] = values
    say(f"{'Clock':<28} {'Target MHz':>10} {'Achieved MHz':>12} {'Slack ns':>9}  Result")
    for name, target in sorted(expected.items()):
        values = reported.get(normalise(name))
        if values is None:
            if routed is not None and reference_only(routed, normalise(name)):
                say(f"{name:<28} {target:>10.2f} {'--':>12} {'--':>9}  PASS PLL reference only")
            else:
                say(f"{name:<28} {target:>10.2f} {'--':>12} {'--':>9}  FAIL no timed path in report")
                failures.append(f"clock {name} missing from the report")
            continue
        achieved = values["achieved"]
        constraint = values["constraint"]
        slack = 1000.0 / target - 1000.0 / achieved
        result = "PASS"
        if abs(constraint - target) > 0.005 * target:
            result = f"FAIL constrained at {constraint:.2f} MHz"
            failures.append(f"clock {name} constrained at {constraint:.2f} MHz, LPF {target:.2f} MHz")
        elif achieved < target:
            result = "FAIL"
            failures.append(f"clock {name} achieved {achieved:.2f} MHz of {target:.2f} MHz")
        say(f"{name:<28} {target:>10.2f} {achieved:>12.2f} {slack:>9.3f}  {result}")
    for name in sorted(set(reported) - wanted):
        say(f"{name:<28} {'--':>10} {reported[name]['achieved']:>12.2f} {'--':>9}  FAIL not in constraints")
        failures.append(f"clock {name} has no constraint")

    # Global networks
    if netlist is not None and not netlist.out_of_context:
        for name, found, logic in sorted(netlist.networks(), key=lambda item: sorted(item[1]) or [99]):
            network = next(iter(found)) if len(found) == 1 else None
            say(f"global network {network if network is not None else '--':>2}  {normalise(name)}"
                f"{'  (logic loads)' if logic else ''}")
            if network is None:
                failures.append(f"global net {name} is routed on networks {sorted(found) or 'none'}")
            elif logic and network >= 8:
                failures.append(f"global net {name} drives {logic[0]} from network {network}")
        for cell, cell_type in netlist.types.items():
            if cell_type != "DP16KD":
                continue
            for port in ("CLKA", "CLKB"):
                bits = netlist.module["cells"][cell]["connections"].get(port, [])
                if bits and isinstance(bits[0], int) and "ECP5_IS_GLOBAL" not in netlist.attributes.get(bits[0], {}):
                    failures.append(f"block RAM {cell}.{port} is not clocked from a global network")
                    break

    # Hold
    if args.no_hold:
        say("hold: NOT CHECKED (diagnostic run)")
    else:
        log = args.log or os.path.join(os.path.dirname(args.report), "nextpnr.log")
        try:
            if netlist is None:
                raise OSError("no routed netlist given")
            families = timing_families(args.timing_db)
            if "detailed_net_timings" not in report:
                raise KeyError("report has no detailed_net_timings")
            checks, registers, unchecked = hold_analysis(report, netlist, families)
            reported_violations = nextpnr_hold_violations(log)
        except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
            print(f"check_timing: FAIL, hold analysis could not run: {error}")
            return 1
        if not checks:
            failures.append("hold analysis found no clocked endpoint")
            say("hold: FAIL, no clocked endpoint found")
        else:
            checks.sort()
            violations = [check for check in checks if check[0] < 0.0]
            worst = checks[0]
            near = sum(1 for check in checks if check[0] < SKEW_ALLOWANCE)
            say(f"hold: {len(checks)} endpoints ({registers} registers), worst slack {worst[0]:.3f} ns "
                f"({worst[2]}.{worst[3]} on {normalise(worst[4].split()[-1])}), "
                f"{len(violations)} violations, {near} endpoints below {SKEW_ALLOWANCE} ns, "
                f"nextpnr reports {reported_violations}")
            for slack, net, cell, port, clock in violations[:20]:
                say(f"  hold violation {slack:.3f} ns at {cell}.{port} from net {net}")
            if violations:
                failures.append(f"{len(violations)} hold violations")
            elif near:
                failures.append(f"{near} endpoints inside the {SKEW_ALLOWANCE} ns skew allowance")
            if not unchecked and bool(violations) != bool(reported_violations):
                failures.append(f"hold verdict differs from nextpnr ({reported_violations} violations in {log})")
        if unchecked:
            say(f"hold: NOT CHECKED on {', '.join(sorted(unchecked))}, clock on general routing")
            failures.append(f"hold not checked on {len(unchecked)} clocks on general routing")

    # Result
    if failures:
        say(f"check_timing: FAIL, {'; '.join(failures)}")
    else:
        say("check_timing: PASS")
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
