#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_crossings.py  Routed delay of every clock crossing against its bound
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from routed_timing import RAMW_ARCS, RoutedTiming, TimingError

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Cell inputs with a combinational arc to an output of the same cell
COMBINATIONAL = {
    "TRELLIS_COMB": {"A", "B", "C", "D", "FCI", "FXA", "FXB", "M", "F1"},
    "TRELLIS_RAMW": {"A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"},
    "DCCA":         {"CLKI"},
}
RAM_WRITE_PORTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")

# Setup family of each endpoint cell type in the Trellis database
SETUP_FAMILY = {
    "TRELLIS_FF":   "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "DP16KD":       "DP16KD:",
    "IOLOGIC":      "IOLOGIC:",
    "SIOLOGIC":     "IOLOGIC:",
}


class PlanError(ValueError):
    pass


# ---------------------------------------------------------------------------
# Clock and reset plan tables
# ---------------------------------------------------------------------------


def simple_tables(path):
    """Every reStructuredText simple table of the file, as lists of rows of
    cells. A row whose first cell is empty continues the row above."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.match(r"^=+(  +=+)+\s*$", lines[index]):
            index += 1
            continue
        border = lines[index]
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

        def cells(line):
            result = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                result.append(line[start:stop].strip())
            return result

        header = cells(lines[index + 1])
        index += 2
        while index < len(lines) and lines[index].strip() != border.strip():
            header = [f"{old} {new}".strip() for old, new in zip(header, cells(lines[index]))]
            index += 1
        rows = []
        index += 1
        while index < len(lines) and lines[index].strip() != border.strip():
            if lines[index].strip():
                row = cells(lines[index])
                if row[0] == "" and rows:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
                else:
                    rows.append(row)
            index += 1
        tables.append((header, rows))
        index += 1
    return tables


def table_with(tables, *columns):
    for header, rows in tables:
        if all(column in header for column in columns):
            return [dict(zip(header, row)) for row in rows]
    raise PlanError(f"no table with columns {', '.join(columns)}")


def expand(text, index):
    return text.replace("[n]", f"[{index}]") if index is not None else text


def pattern(text):
    """Cell-name pattern: literal text with * as the only wildcard."""
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def nanoseconds(text, where):
    match = re.match(r"^([0-9.]+)\s*ns$", text)
    if not match:
        raise PlanError(f"bound '{text}' of {where} is not in ns")
    return float(match.group(1))


def indices(*texts):
    return range(8) if any("[n]" in text for text in texts) else [None]


def read_plan(plan):
    tables = simple_tables(plan)

    nets = {}
    periods = {}
    for row in table_with(tables, "Clock", "Net", "Frequency"):
        match = re.match(r"^([0-9.]+)\s*MHz$", row["Frequency"])
        if not match:
            raise PlanError(f"frequency '{row['Frequency']}' of {row['Clock']} is not in MHz")
        for index in indices(row["Clock"]):
            clock = expand(row["Clock"], index)
            nets[expand(row["Net"], index)] = clock
            periods[clock] = 1000.0 / float(match.group(1))

    crossings = []
    for row in table_with(tables, "From", "To", "Capture cells", "Bound"):
        bound = nanoseconds(row["Bound"], f"{row['From']} to {row['To']}")
        for index in indices(row["From"], row["To"], row["Capture cells"]):
            text = expand(row["Capture cells"], index)
            crossings.append({
                "from": expand(row["From"], index),
                "to": expand(row["To"], index),
                "cells": [pattern(part) for part in text.split()],
                "cell_text": text,
                "bound": bound,
                "endpoints": 0,
                "worst": None,
            })

    memories = []
    for row in table_with(tables, "Write clock", "Read clock", "RAM cells", "Write bound", "Read bound"):
        where = f"RAM {row['RAM cells']}"
        write_bound = nanoseconds(row["Write bound"], where)
        read_bound = nanoseconds(row["Read bound"], where)
        for index in indices(row["Write clock"], row["RAM cells"]):
            memories.append({
                "write": expand(row["Write clock"], index),
                "read": expand(row["Read clock"], index),
                "cells": pattern(expand(row["RAM cells"], index)),
                "cell_text": expand(row["RAM cells"], index),
                "write_bound": write_bound,
                "read_bound": read_bound,
            })

    synchronizers = []
    for row in table_with(tables, "Clock", "Synchronizer cells", "Resolution"):
        bound = nanoseconds(row["Resolution"], f"synchronizer {row['Synchronizer cells']}")
        for index in indices(row["Clock"], row["Synchronizer cells"]):
            synchronizers.append({
                "clock": expand(row["Clock"], index),
                "cells": pattern(expand(row["Synchronizer cells"], index)),
                "cell_text": expand(row["Synchronizer cells"], index),
                "bound": bound,
            })

    return nets, periods, crossings, memories, synchronizers


# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------


def normalise(name):
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


class Netlist:
    """Cells of the routed design with the launching clocks of every net."""

    def __init__(self, routed, nets):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise ValueError("routed netlist does not hold exactly one module")
        module = next(iter(modules.values()))
        self.cells = module["cells"]

        # A clock buffer's output carries the clock of its input, so a clock
        # whose plan net is the constrained net ahead of an instantiated
        # buffer is also found on the buffer's own net
        names_of_bit = defaultdict(list)
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    names_of_bit[bit].append(normalise(name))
        for cell in self.cells.values():
            if cell["type"] != "DCCA":
                continue
            source = cell["connections"].get("CLKI", [None])[0]
            output = cell["connections"].get("CLKO", [None])[0]
            clocks = [nets[name] for name in names_of_bit.get(source, []) if name in nets]
            if clocks:
                for name in names_of_bit.get(output, []):
                    nets.setdefault(name, clocks[0])

        self.clock_of_bit = {}
        for name, info in module["netnames"].items():
            clock = nets.get(normalise(name))
            for bit in info["bits"]:
                if not isinstance(bit, int):
                    continue
                if clock is not None:
                    self.clock_of_bit[bit] = clock
                else:
                    self.clock_of_bit.setdefault(bit, normalise(name))
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.launch_memo = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, cell, port):
        bit = self.bit(cell, port)
        return None if bit is None else self.clock_of_bit.get(bit)

    def is_combinational(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind not in COMBINATIONAL:
            return False
        return port in COMBINATIONAL[kind]

    def launches(self, bit):
        """Clocks whose registers reach this net through combinational cells.
        Pads, PLL outputs and constants launch nothing."""
        if bit in self.launch_memo:
            return self.launch_memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.launch_memo:
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.launch_memo[current] = frozenset()
                continue
            cell, port = driver
            kind = self.cells[cell]["type"]
            if kind == "TRELLIS_FF":
                self.launch_memo[current] = frozenset({self.clock(cell, "CLK")})
            elif kind == "DP16KD":
                # A 36-bit block reads both output halves on port B
                side = re.match(r"^DO([AB])\d+$", port)
                wide = any(int(self.cells[cell]["parameters"].get(name, "0"), 2) == 36
                           for name in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
                clock = "CLKB" if wide else "CLK" + side.group(1) if side else None
                self.launch_memo[current] = frozenset({self.clock(cell, clock)}) if clock else frozenset()
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                clocked = port.startswith("RXDATA") or port == "INFF"
                self.launch_memo[current] = frozenset({self.clock(cell, "CLK")}) if clocked else frozenset()
            elif kind in COMBINATIONAL:
                if kind == "TRELLIS_RAMW":
                    names = [RAMW_ARCS.get(port)]
                else:
                    names = [name for name in self.cells[cell]["connections"]
                             if self.cells[cell]["port_directions"].get(name) == "input"
                             and self.is_combinational(cell, name)]
                inputs = [self.bit(cell, name) for name in names if name]
                inputs = [value for value in inputs if value is not None]
                pending = [value for value in inputs if value not in self.launch_memo]
                if pending and not expanded:
                    stack.append((current, True))
                    stack.extend((value, False) for value in pending)
                    continue
                result = set()
                for value in inputs:
                    result |= self.launch_memo.get(value, frozenset())
                self.launch_memo[current] = frozenset(result)
            else:
                self.launch_memo[current] = frozenset()
        return self.launch_memo[bit]

    def endpoints_from(self, bit):
        """Clocked inputs reached from a net through combinational cells."""
        found, seen, queue = set(), {bit}, [bit]
        while queue:
            current = queue.pop()
            for cell, port in self.sinks.get(current, []):
                if not self.is_combinational(cell, port):
                    found.add((cell, port))
                    continue
                for out_port, bits in self.cells[cell]["connections"].items():
                    if self.cells[cell]["port_directions"].get(out_port) != "output":
                        continue
                    if self.cells[cell]["type"] == "TRELLIS_RAMW" and RAMW_ARCS.get(out_port) != port:
                        continue
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append(out_bit)
        return found


def setup_times(path):
    """Largest setup of each endpoint family, and the RAM write-to-read time."""
    with open(path) as handle:
        cells = json.load(handle)
    setups = {}
    for kind, family in SETUP_FAMILY.items():
        values = [max(entry["setup"]) for name, entries in cells.items()
                  if name == family or (family.endswith(":") and name.startswith(family))
                  for entry in entries if entry["type"] == "SetupHold"]
        setups[kind] = max(values) / 1000.0 if values else 0.0
    ram_setup = {entry["pin"]: (max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)
                 for entry in cells["SDPRAME"] if entry["type"] == "SetupHold" and "WCK" in entry["clock"]}
    write_to_read = max(max(entry["rising"] + entry["falling"]) for entry in cells["SDPRAME"]
                        if entry["type"] == "IOPath" and entry["from_pin"] == "WCK") / 1000.0
    return setups, ram_setup, write_to_read


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------


def clock_of(event, nets):
    """Clock name of a report event such as 'posedge $glbnet$clocks.core_clk'."""
    if event == "<async>":
        return None
    name = normalise(event.split()[-1])
    return nets.get(name, name)


def arrivals(report, nets, netlist):
    """Latest arrival at every clocked input, per launching clock.

    nextpnr lists an input once per launching clock, but writes one launch
    event per net, taken from its first input. The launching clocks are
    therefore found in the routed netlist, and where an input has more than
    one, each is given the latest arrival of them all."""
    listed = defaultdict(list)
    first = {}
    for entry in report["detailed_net_timings"]:
        for position, endpoint in enumerate(entry["endpoints"]):
            capture = clock_of(endpoint["event"], nets)
            if capture is None:
                continue
            key = (endpoint["cell"], endpoint["port"], capture)
            if position == 0:
                first[key] = clock_of(entry["event"], nets)
            listed[key].append((max(endpoint["delay"]), entry["net"], clock_of(entry["event"], nets),
                                min(endpoint["delay"])))

    result = {}
    problems = []
    for (cell, port, capture), items in listed.items():
        if cell not in netlist.cells:
            problems.append(f"{cell}.{port} of the report is not in the routed netlist")
            continue
        bit = netlist.bit(cell, port)
        launches = netlist.launches(bit) if bit is not None else frozenset()
        clocked = [item for item in items if item[2] is not None]
        if not launches:
            driver = netlist.drivers.get(bit) if bit is not None else None
            if driver and netlist.cells[driver[0]]["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
                continue
            if clocked:
                problems.append(f"{cell}.{port} is launched by {clocked[0][2]} in the report "
                                f"but by no register in the routed netlist")
            continue
        if len(clocked) == 1 and len(launches) == 1 and clocked[0][2] not in launches:
            problems.append(f"{cell}.{port} is launched by {clocked[0][2]} in the report "
                            f"and by {next(iter(launches))} in the routed netlist")
            continue
        # The net's launch event belongs to the first entry of its first input
        if len(launches) == 2 and len(items) == 2 and first.get((cell, port, capture)) in launches:
            known = first[(cell, port, capture)]
            other = next(iter(launches - {known}))
            result[(cell, port, known, capture)] = (items[0][0], items[0][1], False, items[0][3])
            result[(cell, port, other, capture)] = (items[1][0], items[1][1], False, items[1][3])
            continue
        worst = max(items, key=lambda item: item[0])
        earliest = min(item[3] for item in items)
        for launch in launches:
            result[(cell, port, launch, capture)] = (worst[0], worst[1], len(launches) > 1, earliest)
    return result, problems


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check_paths(paths, rows):
    unlisted = []
    measured = 0
    for (cell, port, launch, capture), (delay, net, shared, _) in sorted(paths.items()):
        if launch == capture:
            continue
        measured += 1
        place = f"{cell}.{port}"
        for row in rows:
            if row["from"] == launch and row["to"] == capture and any(cells.match(cell) for cells in row["cells"]):
                row["endpoints"] += 1
                if row["worst"] is None or delay > row["worst"][0]:
                    row["worst"] = (delay, place + (" (shared input)" if shared else ""), net)
                break
        else:
            unlisted.append((launch, capture, delay, place, net))
    return measured, unlisted


def check_memories(memories, netlist, paths, setups, ram_setup, write_to_read, timing):
    """Write side: latest arrival at the RAM write inputs plus their setup.
    Read side: RAM write-to-read time plus the routed path, with setup, to
    every read-clock register that the RAM output reaches, plus any lateness
    of the RAM's write clock against the write clock's earliest register.

    nextpnr's arrivals include the routed delay of a clock on general routing
    to the launching register, but not to the capturing one, so the hold
    slack of the write inputs takes off the delay of the RAM's own clock."""
    results = []
    for row in memories:
        cells = [name for name, cell in netlist.cells.items()
                 if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
                 and row["cells"].match(name)]
        result = dict(row, rams=len(cells), write_worst=None, read_worst=None, hold_worst=None, problem=None)
        earliest = min((timing.route.get((name, "CLK"), 0.0) for name, cell in netlist.cells.items()
                        if cell["type"] == "TRELLIS_FF" and netlist.clock(name, "CLK") == row["write"]),
                       default=0.0)
        if not cells:
            result["problem"] = "no distributed RAM cell matches"
            results.append(result)
            continue
        for cell in cells:
            clock = netlist.clock(cell, "WCK")
            if clock != row["write"]:
                result["problem"] = f"{cell} is written on {clock}, not {row['write']}"
                break
            for port in RAM_WRITE_PORTS:
                bit = netlist.bit(cell, port)
                if bit is None or not netlist.launches(bit):
                    continue
                found = paths.get((cell, port, row["write"], row["write"]))
                if found is None:
                    result["problem"] = f"{cell}.{port} has no routed path from {row['write']}"
                    break
                setup, hold = ram_setup.get(port, ram_setup.get(port + "0", (0.0, 0.0)))
                delay = found[0] + setup
                if result["write_worst"] is None or delay > result["write_worst"][0]:
                    result["write_worst"] = (delay, f"{cell}.{port}")
                slack = found[3] - timing.route.get((cell, "WCK"), 0.0) - hold
                if result["hold_worst"] is None or slack < result["hold_worst"][0]:
                    result["hold_worst"] = (slack, f"{cell}.{port}")
            if result["problem"]:
                break
            if netlist.bit(cell, "F") is None:
                continue
            late_write = max(0.0, timing.route.get((cell, "WCK"), 0.0) - earliest)
            reached, _ = timing.forward({(cell, "F"): write_to_read + late_write})
            for (sink, port), arrival in reached.items():
                kind = netlist.cells[sink]["type"]
                clock = {"TRELLIS_FF": "CLK", "DP16KD": "CLK" + port[-1] if port[-1] in "AB" else "CLKA",
                         "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}.get(kind)
                if clock is None or netlist.is_combinational(sink, port) or port.startswith("CLK"):
                    continue
                if netlist.clock(sink, clock) != row["read"]:
                    result["problem"] = f"RAM output reaches {sink}.{port}, not clocked by {row['read']}"
                    break
                delay = arrival + setups.get(kind, 0.0)
                if result["read_worst"] is None or delay > result["read_worst"][0]:
                    result["read_worst"] = (delay, f"{sink}.{port}")
            if result["problem"]:
                break
        if not result["problem"] and result["write_worst"] is None:
            result["problem"] = "no write path measured"
        if not result["problem"] and result["read_worst"] is None:
            result["problem"] = f"no {row['read']} register reached from the RAM output"
        results.append(result)
    return results


def stage_resolution(paths, periods, setups, timing, clock, first, second, port):
    """Stage delay and resolution time of one pair, or the reason for none."""
    found = paths.get((second, port, clock, clock))
    if found is None:
        return None, f"{second}.{port} has no routed path from {first}"
    if clock not in periods:
        return None, f"clock {clock} has no period in the clock table"
    first_clock = timing.route.get((first, "CLK"), 0.0)
    second_clock = timing.route.get((second, "CLK"), 0.0)
    stage = found[0] - first_clock
    resolution = periods[clock] - stage - setups["TRELLIS_FF"] + second_clock - first_clock
    return (stage, resolution), None


def check_synchronizers(synchronizers, netlist, paths, periods, setups, timing):
    """Delay from the first stage to the second, which sets the time left
    for a metastable first stage to resolve. The report's arrival includes
    the routed clock delay to the first stage, and the second stage's own
    clock delay adds to the time left."""
    results = []
    for row in synchronizers:
        stages = {name for name, cell in netlist.cells.items()
                  if cell["type"] == "TRELLIS_FF" and row["cells"].match(name)}
        result = dict(row, pairs=0, worst=None, problem=None, measured=[])
        for name in sorted(stages):
            for port in ("DI", "M"):
                bit = netlist.bit(name, port)
                driver = netlist.drivers.get(bit) if bit is not None else None
                if driver is None or driver[0] not in stages:
                    continue
                figures, problem = stage_resolution(paths, periods, setups, timing,
                                                    row["clock"], driver[0], name, port)
                if problem:
                    result["problem"] = problem
                    break
                stage, resolution = figures
                result["pairs"] += 1
                result["measured"].append((driver[0], name, stage, resolution))
                if result["worst"] is None or resolution < result["resolution"]:
                    result["worst"] = (stage, f"{name}.{port}")
                    result["resolution"] = resolution
        if not result["problem"] and result["pairs"] == 0:
            result["problem"] = "no pair of stages found"
        results.append(result)
    return results


def constant(netlist, cell, port):
    """True for an input tied to a constant, as nextpnr ties one to the
    output of a LUT without inputs ($PACKER_GND, $PACKER_VCC)."""
    bits = netlist.cells[cell]["connections"].get(port, [])
    if not bits:
        return False
    if not isinstance(bits[0], int):
        return bits[0] in ("0", "1")
    driver = netlist.drivers.get(bits[0])
    if driver is None:
        return False
    source = netlist.cells[driver[0]]
    if source["type"] in ("GND", "VCC"):
        return True
    return source["type"] == "TRELLIS_COMB" and not any(
        source["connections"].get(name) for name, direction in source["port_directions"].items()
        if direction == "input")


def find_releases(netlist):
    """Every register that is set or cleared asynchronously from a net that
    another clock or a pin drives, and that loads a constant, with the
    registers of its own clock that take its output straight in."""
    releases = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE") != "ASYNC":
            continue
        hold = netlist.bit(name, "LSR")
        if hold is None or constant(netlist, name, "LSR"):
            continue
        data = [port for port in ("DI", "M") if cell["connections"].get(port)]
        if not data or not all(constant(netlist, name, port) for port in data):
            continue
        clock = netlist.clock(name, "CLK")
        sources = netlist.launches(hold)
        if sources == {clock}:
            continue
        seconds = [(sink, port) for sink, port in netlist.sinks.get(netlist.bit(name, "Q"), [])
                   if port in ("DI", "M") and netlist.cells[sink]["type"] == "TRELLIS_FF"
                   and netlist.clock(sink, "CLK") == clock]
        source_text = ", ".join(sorted(str(source) for source in sources)) or "a pin"
        releases.append((name, clock, source_text, seconds))
    return releases


def check_releases(releases, sync_results, netlist, paths, periods, setups, timing):
    """Each release found in the netlist must be a pair of one listed row."""
    listed = {}
    for result in sync_results:
        for first, second, stage, resolution in result["measured"]:
            listed[(first, second)] = (result, stage, resolution)
    results = []
    for first, clock, sources, seconds in releases:
        if not seconds:
            results.append(dict(first=first, second="--", clock=clock, sources=sources, figures=None,
                                row=None, problem=f"no second stage on {clock}"))
            continue
        for second, port in seconds:
            entry = dict(first=first, second=second, clock=clock, sources=sources, figures=None,
                         row=None, problem=None)
            if (first, second) in listed:
                row, stage, resolution = listed[(first, second)]
                entry.update(figures=(stage, resolution), row=row)
            else:
                entry["figures"], problem = stage_resolution(paths, periods, setups, timing,
                                                             clock, first, second, port)
                rows = [result for result in sync_results
                        if result["clock"] == clock and result["cells"].match(first)
                        and result["cells"].match(second)]
                entry["problem"] = problem or ("not measured, " + rows[0]["problem"] if rows
                                               else "listed in no synchronizer row")
            results.append(entry)
    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock crossing")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--routed", help="routed netlist, by default routed.json beside the report")
    parser.add_argument("--route-delays", help="route delay dump of flow/route_delays.py, "
                        "by default route_delays.json beside the report")
    parser.add_argument("--plan", default="doc/clock_reset_plan.rst",
                        help="clock and reset plan holding the clock and crossing tables")
    parser.add_argument("--timing-db", default=TIMING_DB)
    parser.add_argument("--summary", help="write the summary here as well")
    args = parser.parse_args()

    try:
        nets, periods, rows, memories, synchronizers = read_plan(args.plan)
    except (OSError, PlanError, IndexError) as error:
        print(f"check_crossings: FAIL, cannot read the crossing tables of {args.plan}: {error}")
        return 1
    if not rows:
        print(f"check_crossings: FAIL, {args.plan} lists no crossing")
        return 1
    routed_path = args.routed or os.path.join(os.path.dirname(args.report), "routed.json")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        report["detailed_net_timings"]
        with open(routed_path) as handle:
            netlist = Netlist(json.load(handle), nets)
        setups, ram_setup, write_to_read = setup_times(args.timing_db)
        paths, problems = arrivals(report, nets, netlist)
        timing = RoutedTiming(netlist, args.route_delays or os.path.join(os.path.dirname(args.report),
                                                                         "route_delays.json"), args.timing_db)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, TimingError) as error:
        print(f"check_crossings: FAIL, cannot read the report, routed netlist, route delays or timing database: "
              f"{error}")
        return 1

    measured, unlisted = check_paths(paths, rows)
    try:
        ram_results = check_memories(memories, netlist, paths, setups, ram_setup, write_to_read, timing)
    except TimingError as error:
        print(f"check_crossings: FAIL, {error}")
        return 1
    sync_results = check_synchronizers(synchronizers, netlist, paths, periods, setups, timing)
    release_results = check_releases(find_releases(netlist), sync_results, netlist, paths, periods,
                                     setups, timing)

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    # Crossing rows
    say(f"{'From':<11} {'To':<11} {'Capture cells':<46} {'Paths':>5} {'Worst ns':>8} {'Bound ns':>8}  Result")
    for row in rows:
        if row["worst"] is None:
            result = "FAIL not measured"
            failures.append(f"{row['from']} to {row['to']} ({row['cell_text']}) has no routed path")
            worst = "--"
        else:
            worst = f"{row['worst'][0]:.3f}"
            result = "PASS"
            if row["worst"][0] > row["bound"]:
                result = f"FAIL at {row['worst'][1]}"
                failures.append(f"{row['from']} to {row['to']} {row['worst'][0]:.3f} ns over {row['bound']:.1f} ns "
                                f"at {row['worst'][1]}")
        say(f"{row['from']:<11} {row['to']:<11} {row['cell_text'][:46]:<46} {row['endpoints']:>5} "
            f"{worst:>8} {row['bound']:>8.1f}  {result}")
    for launch, capture, delay, place, net in unlisted[:40]:
        say(f"unlisted crossing {launch} to {capture}, {delay:.3f} ns at {place} from net {net}")
    if unlisted:
        failures.append(f"{len(unlisted)} crossing paths match no listed crossing")
    if measured == 0:
        failures.append("the report holds no path between two clocks")
    shared = sum(1 for key, value in paths.items() if value[2] and key[2] != key[3])
    say(f"{shared} crossing paths end at inputs that more than one clock reaches, "
        f"each given the latest arrival of all")

    # Distributed RAM crossings
    say("")
    say(f"{'Write':<11} {'Read':<11} {'RAM cells':<40} {'RAMs':>4} {'Write ns':>8} {'Bound':>6} "
        f"{'Hold ns':>7} {'Read ns':>8} {'Bound':>6}  Result")
    for result in ram_results:
        write = f"{result['write_worst'][0]:.3f}" if result["write_worst"] else "--"
        read = f"{result['read_worst'][0]:.3f}" if result["read_worst"] else "--"
        hold = f"{result['hold_worst'][0]:.3f}" if result["hold_worst"] else "--"
        verdict = "PASS"
        if result["problem"]:
            verdict = f"FAIL {result['problem']}"
            failures.append(f"RAM {result['cell_text']}: {result['problem']}")
        elif result["write_worst"][0] > result["write_bound"]:
            verdict = f"FAIL write at {result['write_worst'][1]}"
            failures.append(f"RAM {result['cell_text']} write side {write} ns over {result['write_bound']:.1f} ns")
        elif result["hold_worst"][0] < 0.0:
            verdict = f"FAIL write hold at {result['hold_worst'][1]}"
            failures.append(f"RAM {result['cell_text']} write hold slack {hold} ns")
        elif result["read_worst"][0] > result["read_bound"]:
            verdict = f"FAIL read at {result['read_worst'][1]}"
            failures.append(f"RAM {result['cell_text']} read side {read} ns over {result['read_bound']:.1f} ns")
        say(f"{result['write']:<11} {result['read']:<11} {result['cell_text'][:40]:<40} {result['rams']:>4} "
            f"{write:>8} {result['write_bound']:>6.1f} {hold:>7} {read:>8} {result['read_bound']:>6.1f}  {verdict}")
    if not ram_results:
        say("no distributed RAM crossing listed")

    # Release synchronizer stages
    say("")
    say(f"{'Clock':<15} {'Synchronizer cells':<50} {'Pairs':>5} {'Stage ns':>8} {'Resolve ns':>10} "
        f"{'Bound':>6}  Result")
    for result in sync_results:
        worst = f"{result['worst'][0]:.3f}" if result["worst"] else "--"
        resolve = f"{result['resolution']:.3f}" if "resolution" in result else "--"
        verdict = "PASS"
        if result["problem"]:
            verdict = f"FAIL {result['problem']}"
            failures.append(f"synchronizer {result['cell_text']}: {result['problem']}")
        elif result["resolution"] < result["bound"]:
            verdict = f"FAIL at {result['worst'][1]}"
            failures.append(f"synchronizer {result['cell_text']} resolves in {resolve} ns, under "
                            f"{result['bound']:.1f} ns")
        say(f"{result['clock']:<15} {result['cell_text'][:50]:<50} {result['pairs']:>5} {worst:>8} "
            f"{resolve:>10} {result['bound']:>6.1f}  {verdict}")

    # Every two-flop release of the netlist
    say("")
    say(f"{'Clock':<15} {'First stage':<60} {'Released from':<13} {'Stage ns':>8} {'Resolve ns':>10} "
        f"{'Bound':>6}  Result")
    for entry in release_results:
        stage = f"{entry['figures'][0]:.3f}" if entry["figures"] else "--"
        resolve = f"{entry['figures'][1]:.3f}" if entry["figures"] else "--"
        bound = f"{entry['row']['bound']:>6.1f}" if entry["row"] else f"{'--':>6}"
        verdict = "PASS"
        if entry["problem"]:
            verdict = f"FAIL {entry['problem']}"
            failures.append(f"release {entry['first']}: {entry['problem']}")
        elif entry["figures"][1] < entry["row"]["bound"]:
            verdict = "FAIL"
        say(f"{str(entry['clock']):<15} {entry['first'][:60]:<60} {entry['sources'][:13]:<13} {stage:>8} "
            f"{resolve:>10} {bound}  {verdict}")
    if not release_results:
        say("no two-flop release found")

    for problem in problems[:20]:
        say(f"unattributed input: {problem}")
    if problems:
        failures.append(f"{len(problems)} report inputs could not be matched to the routed netlist")

    if failures:
        say(f"check_crossings: FAIL, {'; '.join(failures[:6])}"
            + (f" and {len(failures) - 6} more" if len(failures) > 6 else ""))
    else:
        say(f"check_crossings: PASS, {measured} crossing paths in {len(rows)} listed crossings, "
            f"{len(ram_results)} RAM crossings, {len(sync_results)} synchronizer rows and "
            f"{len(release_results)} two-flop releases, every one listed and within its bound")
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
