#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# logic_paths.py  LUT levels and forbidden paths of an ECP5 netlist
# ---------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import json
import sys

# Combinational cells, each output with the inputs that reach it
CARRY_INPUTS = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
COMBINATIONAL = {
    "LUT4":    {"Z": ["A", "B", "C", "D"]},
    "PFUMX":   {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C":   {"S0": ["A0", "B0", "C0", "D0", "CIN"], "S1": CARRY_INPUTS, "COUT": CARRY_INPUTS},
    # The read port of distributed RAM is asynchronous, so its read address
    # reaches DO through the slice LUTs and counts as a level
    "TRELLIS_DPR16X4": {"DO": ["RAD"]},
}

# Sequential cells and the inputs that end no path, clocks and the
# distributed RAM's read address
SEQUENTIAL = {
    "TRELLIS_FF":      {"CLK"},
    "TRELLIS_DPR16X4": {"WCK", "RAD"},
    "DP16KD":          {"CLKA", "CLKB"},
    "PDPW16KD":        {"CLKW", "CLKR"},
    "IDDRX1F":         {"SCLK"},
    "ODDRX1F":         {"SCLK"},
    "IDDRX2F":         {"SCLK", "ECLK"},
    "ODDRX2F":         {"SCLK", "ECLK"},
}
for flop in ("IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX",
             "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX"):
    SEQUENTIAL[flop] = {"SCLK"}

IGNORED = {"$scopeinfo"}


class NetlistError(Exception):
    pass


def lut_uses(cell, pin):
    init = cell["parameters"].get("INIT", "")
    init = int(init, 2) if isinstance(init, str) else int(init)
    shift = 1 << "ABCD".index(pin)
    return any((init >> index & 1) != (init >> (index | shift) & 1)
               for index in range(16) if not index & shift)


def net_names(module):
    ranked = {}
    every = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        library = "/share/yosys/" in net.get("attributes", {}).get("src", "/share/yosys/")
        rank = (net.get("hide_name", 0), library, len(name))
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            every[bit].add(name)
            if len(bits) > 1:
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                label = f"{name}[{index}]"
            else:
                label = name
            if bit not in ranked or rank < ranked[bit][0]:
                ranked[bit] = (rank, label, name)
    labels = {bit: entry[1] for bit, entry in ranked.items()}
    named = {bit for bit, entry in ranked.items() if not any(entry[0][:2])}
    return labels, every, named


def load(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    module = modules[top]

    # Arcs into every driven bit, and every cell input
    arcs = {}
    starts = set()
    inputs = []
    chain_outputs = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in COMBINATIONAL and kind not in SEQUENTIAL:
            raise NetlistError(f"unknown cell type {kind} ({name})")
        if kind == "CCU2C":
            chain_outputs.update(cell["connections"]["COUT"])
        for pin, direction in cell["port_directions"].items():
            for bit in cell["connections"].get(pin, []):
                if direction == "input":
                    inputs.append((bit, name, kind, pin))
                elif kind in SEQUENTIAL:
                    starts.add(bit)

    for name, cell in module["cells"].items():
        kind = cell["type"]
        for output, sources in COMBINATIONAL.get(kind, {}).items():
            for bit in cell["connections"].get(output, []):
                if bit in arcs:
                    raise NetlistError(f"bit {bit} has two drivers ({name})")
                arcs[bit] = []
                for pin in sources:
                    if kind == "LUT4" and not lut_uses(cell, pin):
                        continue
                    for source in cell["connections"].get(pin, []):
                        if isinstance(source, int):
                            # A carry chain counts as one level however long
                            weight = 0 if pin == "CIN" and source in chain_outputs else 1
                            arcs[bit].append((source, weight))

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            ports[name] = port["bits"]
            starts.update(port["bits"])
    return module, arcs, starts, inputs, ports


def levels(bit, arcs, starts, arrival, best, labels):
    # Depth first, so that a loop shows as a bit met again on its own path
    stack = [bit]
    open_bits = set()
    while stack:
        node = stack[-1]
        if node in arrival:
            stack.pop()
            continue
        if not isinstance(node, int) or node not in arcs:
            arrival[node] = 0 if node in starts else None
            stack.pop()
            continue
        if node not in open_bits:
            open_bits.add(node)
            for source, _ in arcs[node]:
                if source in open_bits:
                    raise NetlistError(f"combinational loop at {labels.get(source, source)}")
                if source not in arrival:
                    stack.append(source)
            continue
        arrival[node] = 0 if node in starts else None
        for source, weight in arcs[node]:
            if arrival[source] is not None and (arrival[node] is None or
                                                arrival[source] + weight > arrival[node]):
                arrival[node] = arrival[source] + weight
                best[node] = source
        open_bits.discard(node)
        stack.pop()
    return arrival[bit]


def outputs_of(cell):
    return [bit for pin, direction in cell["port_directions"].items() if direction == "output"
            for bit in cell["connections"].get(pin, [])]


def short(name, width):
    return name if len(name) <= width else name[:width - 10] + "..." + name[-7:]


def chain(bits, labels, width):
    names = []
    for bit in bits:
        name = short(labels.get(bit, str(bit)), width)
        if not names or names[-1] != name:
            names.append(name)
    if len(names) > 12:
        names = names[:5] + ["..."] + names[-6:]
    return " > ".join(names)


def main():
    parser = argparse.ArgumentParser(
        description="Check LUT levels into registers and forbidden paths from input ports "
                    "in a yosys JSON netlist of ECP5 cells")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--levels", action="append", default=[], metavar="PATTERN=N",
                        help="every register with a cell name or output net name that matches "
                             "the fnmatch PATTERN has at most N LUT levels into its data, enable "
                             "and reset inputs (yosys keeps few register names through LUT mapping)")
    parser.add_argument("--no-path", action="append", default=[], metavar="PORT=CELLTYPE",
                        help="no combinational path from input port PORT to any input of a CELLTYPE cell")
    parser.add_argument("--width", type=int, default=40, help="net name width in a path")
    args = parser.parse_args()

    try:
        module, arcs, starts, inputs, ports = load(args.netlist, args.top)
        labels, every, named = net_names(module)
        arrival, best = {}, {}
        for bit, *_ in inputs:
            levels(bit, arcs, starts, arrival, best, labels)
    except NetlistError as error:
        print(f"logic_paths: FAIL, {error}")
        return 2
    except (KeyError, TypeError, ValueError) as error:
        print(f"logic_paths: FAIL, cannot parse {args.netlist}: {error!r}")
        return 2
    failed = False

    # Levels into registers
    for rule in args.levels:
        pattern, _, limit = rule.rpartition("=")
        if not limit.isdigit():
            print(f"logic_paths: FAIL, bad rule {rule}")
            return 2
        registers = set()
        worst = None
        for bit, cell, kind, pin in inputs:
            if kind not in SEQUENTIAL or pin in SEQUENTIAL[kind]:
                continue
            outputs = outputs_of(module["cells"][cell])
            names = {cell}.union(*(every[output] for output in outputs))
            if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
                continue
            registers.add(cell)
            if arrival[bit] is not None and (worst is None or arrival[bit] > arrival[worst[0]]):
                worst = (bit, cell, pin)
        if not registers:
            print(f"FAIL  levels   {rule:28}  no register matches")
            failed = True
            continue
        depth = arrival[worst[0]] if worst else 0
        verdict = "PASS" if depth <= int(limit) else "FAIL"
        failed |= verdict == "FAIL"
        line = f"{verdict}  levels   {rule:28}  {depth} levels, {len(registers)} registers"
        if worst:
            path = [worst[0]]
            while path[-1] in best:
                path.append(best[path[-1]])
            named_outputs = [bit for bit in outputs_of(module["cells"][worst[1]]) if bit in named]
            name = labels[named_outputs[0]] if named_outputs else worst[1]
            line += f", worst {short(name, args.width)} {worst[2]}"
            if verdict == "FAIL":
                line += f"\n      {chain(reversed(path), labels, args.width)}"
        print(line)

    # Forbidden paths, breadth first so that the path shown is the shortest
    fanout = collections.defaultdict(list)
    for bit, sources in arcs.items():
        for source, _ in sources:
            fanout[source].append(bit)
    for rule in args.no_path:
        port, _, kind = rule.partition("=")
        targets = {bit: (cell, pin) for bit, cell, cell_kind, pin in inputs if cell_kind == kind}
        cells = [name for name, cell in module["cells"].items() if cell["type"] == kind]
        if not port or not kind:
            print(f"logic_paths: FAIL, bad rule {rule}")
            return 2
        if port not in ports or not cells:
            missing = f"no input port {port}" if port not in ports else f"no {kind} cell"
            print(f"FAIL  no-path  {rule:28}  {missing}")
            failed = True
            continue
        parent = {bit: None for bit in ports[port]}
        queue = collections.deque(ports[port])
        reached = []
        while queue:
            bit = queue.popleft()
            if bit in targets:
                reached.append(bit)
            for output in fanout[bit]:
                if output not in parent:
                    parent[output] = bit
                    queue.append(output)
        pins = [bit in parent for bit, _, cell_kind, _ in inputs if cell_kind == kind]
        verdict = "FAIL" if reached else "PASS"
        failed |= bool(reached)
        line = (f"{verdict}  no-path  {rule:28}  {sum(pins)} of {len(pins)} inputs reached "
                f"on {len(cells)} {kind} cells")
        if reached:
            path = [reached[0]]
            while parent[path[-1]] is not None:
                path.append(parent[path[-1]])
            cell, pin = targets[reached[0]]
            line += f", first {cell} {pin}\n      {chain(reversed(path), labels, args.width)}"
        print(line)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
