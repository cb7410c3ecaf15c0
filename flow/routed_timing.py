#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# routed_timing.py  Path arrivals over the routed netlist
# ---------------------------------------------------------------------------

import json
import re

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
LUT_INPUTS = ("A", "B", "C", "D")

# Write port block of a distributed RAM, one input for each output
RAMW_ARCS = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
             "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}


class TimingError(Exception):
    pass


class RoutedTiming:
    """Arrival times from chosen start pins, with nextpnr's routed delay of
    every net sink and the slowest corner of the Trellis cell delays."""

    def __init__(self, netlist, delays_path, database=TIMING_DB):
        self.netlist = netlist
        with open(delays_path) as handle:
            dump = json.load(handle)
        if dump.get("unit") != "ps" or "nets" not in dump:
            raise TimingError(f"{delays_path} is not a route delay dump")
        self.route = {}
        for _, (_, _, sinks) in dump["nets"].items():
            for cell, port, delay in sinks:
                self.route[(cell, port)] = delay / 1000.0
        with open(database) as handle:
            cells = json.load(handle)
        self.delays = {}
        for family, entries in cells.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    key = (family, entry["from_pin"], entry["to_pin"])
                    value = max(entry["rising"] + entry["falling"]) / 1000.0
                    self.delays[key] = max(self.delays.get(key, 0.0), value)

    def cell_delay(self, key):
        if key not in self.delays:
            raise TimingError(f"the Trellis database has no {key[0]} delay from {key[1]} to {key[2]}")
        return self.delays[key]

    def half(self, cell):
        bel = self.netlist.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        return "1" if bel.endswith("K1") else "0"

    def arcs(self, cell, port):
        """Outputs of a cell reached from one input, with their delays."""
        entry = self.netlist.cells[cell]
        kind = entry["type"]
        if kind == "TRELLIS_RAMW":
            return [(output, 0.0) for output, source in RAMW_ARCS.items() if source == port]
        if kind == "DCCA":
            return [("CLKO", 0.0)] if port == "CLKI" else []
        if kind != "TRELLIS_COMB":
            return []
        mode = entry["parameters"].get("MODE", "LOGIC")
        index = self.half(cell)
        result = []
        if mode == "DPRAM":
            if port in LUT_INPUTS:
                result.append(("F", self.cell_delay(("SDPRAME", f"RAD{LUT_INPUTS.index(port)}", "F0"))))
            return result
        if mode == "CCU2":
            # nextpnr times both halves of a slice's carry with the lower
            # half's FCI arcs, so a slice adds FCI to FCO twice. Split as
            # the Trellis database splits it, the model gave arrivals up to
            # 1.001 ns earlier than nextpnr's at the ends of long carry
            # chains; split this way it gives nextpnr's own at every input.
            if port in LUT_INPUTS:
                result.append(("F", self.cell_delay(("SCCU2C", f"{port}{index}", f"F{index}"))))
                result.append(("FCO", self.cell_delay(("SCCU2C", f"{port}{index}", "FCO"))))
            elif port == "FCI":
                result.append(("F", self.cell_delay(("SCCU2C", "FCI", "F0"))))
                result.append(("FCO", self.cell_delay(("SCCU2C", "FCI", "FCO"))))
            return result
        if port in LUT_INPUTS:
            result.append(("F", self.cell_delay(("SLOGICB", f"{port}0", "F0"))))
            result.append(("OFX", self.cell_delay(("SLOGICB", f"{port}0", "OFX0"))))
        elif port == "M":
            result.append(("OFX", self.cell_delay(("SLOGICB", "M0", "OFX0"))))
        elif port in ("FXA", "FXB"):
            result.append(("OFX", self.cell_delay(("SLOGICB", port, "OFX1"))))
        elif port == "F1":
            result.append(("OFX", self.cell_delay(("SLOGICB", "A1", "OFX0")) - self.cell_delay(("SLOGICB", "A1", "F1"))))
        return result

    def clock_to_output(self, cell, port):
        entry = self.netlist.cells[cell]
        kind = entry["type"]
        if kind == "TRELLIS_FF":
            return self.cell_delay(("SLOGICB", "CLK", "Q0"))
        if kind == "DP16KD":
            side = re.match(r"^DO([AB])\d+$", port).group(1)
            modes = f"REGMODE_A={entry['parameters'].get('REGMODE_A', 'NOREG')}," \
                    f"REGMODE_B={entry['parameters'].get('REGMODE_B', 'NOREG')}"
            return self.cell_delay((f"DP16KD:{modes}", f"CLK{side}", f"DO{side}0"))
        raise TimingError(f"{cell}.{port} is not a start point")

    def forward(self, starts):
        """Latest arrival at every cell input reached from the start pins,
        given as {(cell, output port): arrival}, and the pin before each."""
        arrival = {}
        before = {}
        outputs = dict(starts)
        order = list(starts.items())
        while order:
            (cell, port), time = order.pop()
            if outputs.get((cell, port), -1.0) > time:
                continue
            bit = self.netlist.bit(cell, port)
            if bit is None:
                continue
            for sink, sink_port in self.netlist.sinks.get(bit, []):
                delay = self.route.get((sink, sink_port))
                if delay is None:
                    raise TimingError(f"no routed delay for {sink}.{sink_port}")
                reached = time + delay
                if reached <= arrival.get((sink, sink_port), -1.0):
                    continue
                arrival[(sink, sink_port)] = reached
                before[(sink, sink_port)] = (cell, port)
                for output, cell_delay in self.arcs(sink, sink_port):
                    total = reached + cell_delay
                    if total > outputs.get((sink, output), -1.0):
                        outputs[(sink, output)] = total
                        before[(sink, output)] = (sink, sink_port)
                        order.append(((sink, output), total))
        return arrival, before

