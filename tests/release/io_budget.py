#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# io_budget.py  Routed I/O delays against the interface budgets
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DOCUMENT = ROOT / "doc" / "io_timing.rst"
TRELLIS = pathlib.Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

PORTS = range(8)
USB_INPUTS = ["usb_rxf_n", "usb_txe_n"] + ["usb_data[%d]" % bit for bit in range(8)]
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"] + \
              ["usb_data[%d]" % bit for bit in range(8)]
USB_ENABLES = ["usb_data[%d]" % bit for bit in range(8)]

# Device figures and where the Trellis database holds them:
# key: (cell type, entry type, from or clock pin, to pin or field, corner)
DATABASE = {
    "pio25_in_min":        ("PIO:IOTYPE=LVCMOS25", "IOPath", "PAD", "PADDI", 0),
    "pio25_in_max":        ("PIO:IOTYPE=LVCMOS25", "IOPath", "PAD", "PADDI", 2),
    "pio25_out_min":       ("PIO:IOTYPE=LVCMOS25", "IOPath", "PADDO", "PAD", 0),
    "pio25_out_max":       ("PIO:IOTYPE=LVCMOS25", "IOPath", "PADDO", "PAD", 2),
    "pio33_in_min":        ("PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI", 0),
    "pio33_in_max":        ("PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI", 2),
    "pio33_out_min":       ("PIO:IOTYPE=LVCMOS33", "IOPath", "PADDO", "PAD", 0),
    "pio33_out_max":       ("PIO:IOTYPE=LVCMOS33", "IOPath", "PADDO", "PAD", 2),
    "pio33_enable_min":    ("PIO:IOTYPE=LVCMOS33", "IOPath", "PADDT", "PAD", 0),
    "pio33_enable_max":    ("PIO:IOTYPE=LVCMOS33", "IOPath", "PADDT", "PAD", 2),
    "iddr_setup":          ("IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "setup", 2),
    "iddr_hold":           ("IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "hold", 2),
    "oddr_output_min":     ("IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO", 0),
    "oddr_output_max":     ("IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO", 2),
    "oreg_txdata_setup":   ("IOLOGIC:MODE=OREG", "SetupHold", "TXDATA0", "setup", 2),
    "oreg_output":         ("IOLOGIC:MODE=OREG", "IOPath", "CLK", "IOLDO", 2),
    "tsreg_setup":         ("IOLOGIC:MODE=TSREG", "SetupHold", "TSDATA0", "setup", 2),
    "tsreg_output":        ("IOLOGIC:MODE=TSREG", "IOPath", "CLK", "IOLTO", 2),
    "ireg_setup":          ("IOLOGIC:MODE=IREG", "SetupHold", "DI", "setup", 2),
    "ireg_hold":           ("IOLOGIC:MODE=IREG", "SetupHold", "DI", "hold", 2),
    "slice_setup_max":     ("SLOGICB", "SetupHold", "*", "setup", 2),
    "slice_hold_max":      ("SLOGICB", "SetupHold", "*", "hold", 2),
}


class CheckError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================

def read_figures(path):
    """Key and value columns of every table in the document headed by Key."""
    lines = path.read_text().splitlines()
    figures = {}
    index = 0
    while index < len(lines) - 2:
        border = lines[index]
        header = lines[index + 1]
        if re.fullmatch(r"=+( +=+)+", border) and header.split()[:2] == ["Key", "Value"]:
            width = len(border.split()[0])
            index += 3
            while index < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[index]):
                row = lines[index]
                key = row[:width].strip()
                if key:
                    fields = row[width:].split()
                    try:
                        value = float(fields[0])
                    except (IndexError, ValueError):
                        raise CheckError("%s: cannot read the value of %s" % (path.name, key))
                    if key in figures:
                        raise CheckError("%s: %s is given twice" % (path.name, key))
                    figures[key] = value
                index += 1
        index += 1
    if not figures:
        raise CheckError("%s: no table of figures" % path.name)
    return figures


def database_value(cells, key):
    cell, kind, first, second, corner = DATABASE[key]
    values = []
    for entry in cells.get(cell, []):
        if entry.get("type") != kind:
            continue
        if kind == "IOPath" and entry["from_pin"] == first and entry["to_pin"] == second:
            values.append(max(entry["rising"][corner], entry["falling"][corner]))
        elif kind == "SetupHold" and first in ("*", entry["pin"]):
            values.append(entry[second][corner])
    if not values:
        raise CheckError("Trellis database has no %s entry for %s" % (cell, key))
    return max(values) / 1000.0


def check_database(figures, database):
    try:
        cells = json.loads(database.read_text())
    except (OSError, ValueError) as error:
        raise CheckError("Trellis database unreadable: %s" % error)
    for key in DATABASE:
        if key not in figures:
            raise CheckError("figure %s missing from the document" % key)
        expected = database_value(cells, key)
        if abs(figures[key] - expected) > 0.0005:
            raise CheckError("figure %s is %.3f ns in the document, %.3f ns in the database"
                             % (key, figures[key], expected))


class Design:
    """Routed timing and placed I/O cells."""

    def __init__(self, report_path, routed_path, delays_path):
        self.delays_path = delays_path
        self.delays = None
        try:
            report = json.loads(report_path.read_text())
            routed = json.loads(routed_path.read_text())
        except (OSError, ValueError) as error:
            raise CheckError("cannot read the routed run: %s" % error)
        if "detailed_net_timings" not in report:
            raise CheckError("%s has no detailed net timings" % report_path)
        self.nets = {}
        self.arrivals = []
        for net in report["detailed_net_timings"]:
            self.nets[net["net"]] = net
            for endpoint in net["endpoints"]:
                self.arrivals.append((net, endpoint))
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise CheckError("%s does not hold one top module" % routed_path)
        module = next(iter(modules.values()))
        self.cells = module.get("cells", {})
        self.netnames = module.get("netnames", {})
        self.net_names = {}
        for name, entry in self.netnames.items():
            for bit in entry.get("bits", []):
                if isinstance(bit, int):
                    self.net_names.setdefault(bit, name)

        # Pads by their package net, and the driver of every net
        self.pads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            connections = cell.get("connections", {})
            if cell["type"] == "TRELLIS_IO":
                for bit in connections.get("B", []):
                    self.pads.setdefault(bit, []).append(name)
            for port, bits in connections.items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port)

    def cell(self, name, kind):
        cell = self.cells.get(name)
        if cell is None:
            raise CheckError("cell %s missing from the routed design" % name)
        if cell["type"] != kind:
            raise CheckError("cell %s is %s, not %s" % (name, cell["type"], kind))
        return cell

    def pad(self, pin):
        """The I/O cell on the package net of a pin, whatever its name."""
        bits = self.netnames.get(pin, {}).get("bits", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise CheckError("net %s missing from the routed design" % pin)
        pads = self.pads.get(bits[0], [])
        if len(pads) != 1:
            raise CheckError("net %s reaches %d I/O cells, not one" % (pin, len(pads)))
        return pads[0]

    def io_type(self, pin, expected):
        pad = self.pad(pin)
        standard = self.cells[pad].get("attributes", {}).get("IO_TYPE")
        if standard != expected:
            raise CheckError("%s is %s, the budget takes %s" % (pin, standard, expected))
        return pad

    def clock_source(self, cell_name):
        """The pad that clocks a cell, and the DCCA between them if any."""
        bits = self.cells[cell_name]["connections"].get("CLK", [])
        driver = self.drivers.get(bits[0]) if bits else None
        buffer = None
        if driver is not None and self.cells[driver[0]]["type"] == "DCCA" and driver[1] == "CLKO":
            buffer = driver[0]
            bits = self.cells[buffer]["connections"].get("CLKI", [])
            driver = self.drivers.get(bits[0]) if bits else None
        if driver is None:
            source = self.connection(buffer or cell_name, "CLKI" if buffer else "CLK") or "nothing"
        elif self.cells[driver[0]]["type"] == "TRELLIS_IO" and driver[1] == "O":
            source = driver[0]
        else:
            source = "%s.%s" % driver
        return source, buffer

    def connection(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return self.net_names.get(bits[0], "net %d" % bits[0])

    def registers_from(self, net):
        """Clocked cell inputs reached from a net (name or bit) through
        combinational cells."""
        if not hasattr(self, "sinks"):
            self.sinks = {}
            for name, cell in self.cells.items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    for bit in bits:
                        if isinstance(bit, int):
                            self.sinks.setdefault(bit, []).append((name, port))
        if isinstance(net, int):
            start = [net]
        else:
            start = [bit for bit, name in self.net_names.items() if name == net]
        found, seen, queue = set(), set(start), list(start)
        while queue:
            bit = queue.pop()
            for name, port in self.sinks.get(bit, []):
                cell = self.cells[name]
                if cell["type"] != "TRELLIS_COMB":
                    found.add((name, port))
                    continue
                for out_port, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_port) == "output":
                        for out_bit in bits:
                            if isinstance(out_bit, int) and out_bit not in seen:
                                seen.add(out_bit)
                                queue.append(out_bit)
        return found

    def route_delay(self, cell, port):
        """nextpnr's routed delay into a cell input, from the route delay dump."""
        if self.delays is None:
            try:
                dump = json.loads(self.delays_path.read_text())
                self.delays = {(sink, sink_port): delay / 1000.0
                               for _, (_, _, sinks) in dump["nets"].items() for sink, sink_port, delay in sinks}
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise CheckError("cannot read the route delays %s: %s" % (self.delays_path, error))
        if (cell, port) not in self.delays:
            raise CheckError("no routed delay for %s.%s" % (cell, port))
        return self.delays[(cell, port)]

    def io_register(self, pad, port, clock, period, figure):
        """Margin of the fabric path into the output or enable register of an
        I/O cell, or None when the cell has no such register."""
        iol = pad + "$IOL"
        cell = self.cells.get(iol)
        mode = "TSREG.OUTREGMODE" if port == "TSDATA0" else "OUTREG.OUTREGMODE"
        if cell is None or cell["parameters"].get(mode) != "FF":
            return None
        if clock not in (self.connection(iol, "CLK") or ""):
            raise CheckError("%s is not clocked by %s" % (iol, clock))
        net, _, late, _ = self.endpoint(iol, port)
        setup = figure["tsreg_setup" if port == "TSDATA0" else "oreg_txdata_setup"]
        return period - setup - late, "%s.%s arrives %.3f ns after the clock" % (iol, port, late)

    def endpoint(self, cell_name, port):
        """Earliest and latest arrival at a cell input, from its launching edge.

        nextpnr lists a sink once for each launching clock but names only the
        first launch of the net, so the extremes of every entry are taken."""
        found = [(net, endpoint) for net, endpoint in self.arrivals
                 if endpoint["cell"] == cell_name and endpoint["port"] == port]
        if not found:
            raise CheckError("no routed path ends at %s.%s" % (cell_name, port))
        net, endpoint = found[0]
        early = min(entry["delay"][0] for _, entry in found)
        late = max(entry["delay"][1] for _, entry in found)
        return net, early, late, endpoint["event"]


# ===========================================================================
# Budgets
# ===========================================================================

# Interface of a result line, by the start of its name
INTERFACES = (("rgmii receive", "RGMII receive"), ("rgmii transmit", "RGMII transmit"),
              ("usb output", "USB outputs"), ("usb input", "USB inputs"), ("sdram", "SDRAM"),
              ("mdio", "MDIO"))


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.worst = {}

    def margin(self, name, margin, detail):
        interface = next((title for prefix, title in INTERFACES if name.startswith(prefix)), name)
        check = name.split()[-1]
        if name.startswith("usb output") and name.endswith("enable " + check):
            check = "enable " + check
        elif name.startswith("sdram "):
            check = name[len("sdram "):]
        key = (interface, check)
        if key not in self.worst or margin < self.worst[key][0]:
            self.worst[key] = (margin, name)
        if margin >= 0.0:
            self.passed += 1
            print("PASS %s: margin %.3f ns (%s)" % (name, margin, detail))
        else:
            self.failed += 1
            print("FAIL %s: margin %.3f ns (%s)" % (name, margin, detail))

    def problem(self, name, text):
        self.failed += 1
        self.worst[(name, "not checked")] = (None, text)
        print("FAIL %s: %s" % (name, text))

    def table(self, path):
        """Worst margin of each interface and check, for a run record."""
        rule = "%s  %s  %s  %s\n" % ("=" * 16, "=" * 24, "=" * 9, "=" * 40)
        text = rule + "%-16s  %-24s  %-9s  %s\n" % ("Interface", "Check", "Worst ns", "Where") + rule
        for (interface, check), (margin, where) in self.worst.items():
            value = ("FAIL" if check == "not checked" else "--") if margin is None else "%.3f" % margin
            text += "%-16s  %-24s  %-9s  %s\n" % (interface[:16], check[:24], value, where[:40])
        text += rule
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def rgmii_receive(design, figure, results):
    window_setup = (figure["phy_rx_delay"] - figure["phy_rx_delay_spread"]
                    - figure["phy_rx_skew"] - figure["board_skew"])
    window_hold = (figure["rx_half_period_min"] - figure["phy_rx_delay"]
                   - figure["phy_rx_delay_spread"] - figure["phy_rx_skew"] - figure["board_skew"])
    for port in PORTS:
        name = "rgmii receive port %d" % port
        pins = ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]
        worst_setup = worst_hold = None
        try:
            clock_pad = design.io_type("rgmii_rxc[%d]" % port, "LVCMOS25")
            networks = set()
            for pin in pins:
                iol = design.io_type(pin, "LVCMOS25") + "$IOL"
                cell = design.cell(iol, "IOLOGIC")
                source, buffer = design.clock_source(iol)
                if source != clock_pad:
                    raise CheckError("%s is clocked%s from %s, not from the rgmii_rxc[%d] pad"
                                     % (iol, " through " + buffer if buffer else "", source, port))

                # Through a DCCA onto a primary network, or on general routing
                if buffer is not None:
                    networks.add("primary")
                    routed_clock = design.route_delay(buffer, "CLKI")
                    clock_min = figure["pio25_in_min"] + routed_clock + figure["primary_insertion_min"]
                    clock_max = figure["pio25_in_max"] + routed_clock + figure["primary_insertion_max"]
                else:
                    networks.add("general")
                    routed_clock = design.route_delay(iol, "CLK")
                    clock_min = figure["pio25_in_min"] + routed_clock - figure["general_clock_spread"]
                    clock_max = figure["pio25_in_max"] + routed_clock

                # The report's arrival here holds the clock's own routed delay and a
                # clock-to-output that nextpnr gives the pad path, so the data route
                # is taken from the route delays instead.
                net, _, _, _ = design.endpoint(iol, "DI")
                if net["driver"] != iol or net["port"] != "INDD":
                    raise CheckError("%s.DI is not fed from its own pad" % iol)
                route = design.route_delay(iol, "PADDI") + design.route_delay(iol, "DI")
                taps = int(cell["parameters"].get("DELAY.DEL_VALUE", "0"), 2)
                delay = taps * figure["delay_tap"]
                data_min = figure["pio25_in_min"] + route + delay
                data_max = figure["pio25_in_max"] + route + delay
                setup = window_setup - figure["iddr_setup"] - (data_max - clock_min)
                hold = window_hold - figure["iddr_hold"] - (clock_max - data_min)
                if worst_setup is None or setup < worst_setup[0]:
                    worst_setup = (setup, pin, route, taps, routed_clock)
                if worst_hold is None or hold < worst_hold[0]:
                    worst_hold = (hold, pin, route, taps, routed_clock)
        except CheckError as error:
            results.problem(name, str(error))
            continue
        routing = "/".join(sorted(networks)) + " clock routing"
        text = "%s, data %.3f ns, %d delay taps, clock route %.3f ns, %s"
        results.margin(name + " setup", worst_setup[0], text % (worst_setup[1:] + (routing,)))
        results.margin(name + " hold", worst_hold[0], text % (worst_hold[1:] + (routing,)))


def rgmii_transmit(design, figure, results):
    skew = (figure["iol_clock_skew"] + figure["oddr_output_max"] - figure["oddr_output_min"]
            + figure["pio25_out_max"] - figure["pio25_out_min"] + figure["board_skew"])
    fabric_limit = figure["tx_period"] - figure["oreg_txdata_setup"]

    for port in PORTS:
        name = "rgmii transmit port %d" % port
        pins = (["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)]
                + ["rgmii_tx_ctl[%d]" % port, "rgmii_txc[%d]" % port])
        worst = None
        try:
            for pin in pins:
                pad = design.io_type(pin, "LVCMOS25")
                iol = pad + "$IOL"
                design.cell(iol, "IOLOGIC")
                if design.cells[pad]["parameters"].get("DATAMUX_ODDR") != "IOLDO":
                    raise CheckError("%s is not driven by its I/O register" % pin)
                clock = design.connection(iol, "CLK") or ""
                if "clocks.tx_clk" not in clock:
                    raise CheckError("%s is clocked by %s, not tx_clk" % (iol, clock))
                for port_name in ("TXDATA0", "TXDATA1"):
                    source = design.connection(iol, port_name) or ""
                    # The forwarded clock is a constant pair and has no routed path
                    if pin.startswith("rgmii_txc"):
                        if source not in ("$PACKER_VCC_NET", "$PACKER_GND_NET"):
                            raise CheckError("%s.%s is not a constant" % (iol, port_name))
                        continue
                    net, _, arrival, _ = design.endpoint(iol, port_name)
                    if "clocks.tx_clk" not in net["event"]:
                        raise CheckError("%s.%s is launched by %s" % (iol, port_name, net["event"]))
                    if worst is None or arrival > worst[0]:
                        worst = (arrival, "%s.%s" % (pin, port_name))
        except CheckError as error:
            results.problem(name, str(error))
            continue
        results.margin(name + " skew", figure["phy_tx_skew_limit"] - skew,
                       "skew %.3f ns at the pins" % skew)
        results.margin(name + " register", fabric_limit - worst[0],
                       "%s arrives %.3f ns after tx_clk" % (worst[1], worst[0]))


def usb_clock(design, figure):
    """usb_clk at its registers after the CLKOUT edge at the chip, and the
    network that carries it."""
    pll = design.cell("clocks.usb_pll", "EHXPLLL")
    connections = pll.get("connections", {})
    for port in ("CLKOP", "CLKFB"):
        bits = connections.get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise CheckError("clocks.usb_pll has no %s net" % port)
    output = connections["CLKOP"][0]
    feedback = connections["CLKFB"][0]
    buffers = [name for name, cell in design.cells.items()
               if cell["type"] == "DCCA" and cell.get("connections", {}).get("CLKI") == [output]]
    if len(buffers) != 1:
        raise CheckError("CLKOP of clocks.usb_pll drives %d DCCAs, not one" % len(buffers))
    network_bits = design.cells[buffers[0]]["connections"].get("CLKO", [])
    if len(network_bits) != 1 or not isinstance(network_bits[0], int):
        raise CheckError("%s drives no network" % buffers[0])
    network = design.net_names.get(network_bits[0], "net %d" % network_bits[0])

    clock_min = figure["board_delay"] + figure["pio33_in_min"] - figure["pll_phase_error"]
    clock_max = figure["board_delay"] + figure["pio33_in_max"] + figure["pll_phase_error"]

    # Feedback from the network cancels its insertion delay, feedback taken
    # ahead of the DCCA leaves the whole of it on the clock
    if feedback == network_bits[0]:
        case = "feedback from %s, insertion cancelled" % network
    elif feedback == output:
        clock_min += figure["primary_insertion_min"]
        clock_max += figure["primary_insertion_max"]
        case = "feedback ahead of %s, insertion not cancelled" % buffers[0]
    else:
        raise CheckError("CLKFB of clocks.usb_pll is on %s, neither CLKOP nor %s"
                         % (design.net_names.get(feedback, "net %d" % feedback), network))
    return clock_min, clock_max, network, "usb_clk %.3f to %.3f ns, %s" % (clock_min, clock_max, case)


def usb_bridge(design, figure, results):
    # Device clock at the registers, from the bridge clock edge at the chip
    try:
        clock_min, clock_max, network, clocking = usb_clock(design, figure)
    except CheckError as error:
        results.problem("usb bridge clock", str(error))
        return
    required = figure["usb_period"] - figure["chip_setup"]

    # Outputs and the data enables
    for pins, port, buffer in ((USB_OUTPUTS, "I", "pio33_out"), (USB_ENABLES, "T", "pio33_enable")):
        for pin in pins:
            name = "usb output %s%s" % (pin, " enable" if port == "T" else "")
            try:
                pad = design.io_type(pin, "LVCMOS33")
                registered = design.io_register(pad, "TSDATA0" if port == "T" else "TXDATA0",
                                                network, figure["usb_period"], figure)
                if registered is not None:
                    register_port = "IOLTO" if port == "T" else "IOLDO"
                    early = late = (figure["tsreg_output" if port == "T" else "oreg_output"]
                                    + design.route_delay(pad, register_port))
                else:
                    net, early, late, _ = design.endpoint(pad, port)
                    if network not in net["event"]:
                        raise CheckError("launched by %s, not %s" % (net["event"], network))
            except CheckError as error:
                results.problem(name, str(error))
                continue
            if registered is not None:
                results.margin(name + " register", registered[0], "%s, %s" % (registered[1], clocking))
            arrival = clock_max + late + figure[buffer + "_max"] + figure["board_delay"]
            hold = (clock_min + early + figure[buffer + "_min"] + figure["board_delay"]
                    - figure["chip_hold"])
            source = ("I/O register %.3f ns, " if registered is not None else "routed %.3f ns, ") + clocking
            results.margin(name + " setup", required - arrival, source % late)
            results.margin(name + " hold", hold, source % early)

    # RXF# and TXE#, each traced through the routed netlist to the registers
    # it reaches. The arrival at a register is the latest from any source.
    for pin in USB_INPUTS:
        if pin.startswith("usb_data"):
            continue
        name = "usb input %s" % pin
        try:
            pad = design.io_type(pin, "LVCMOS33")
            bits = design.cells[pad]["connections"].get("O", [])
            registers = design.registers_from(bits[0]) if bits else set()
            if not registers:
                raise CheckError("reaches no register")
            early = late = None
            for cell, port in sorted(registers):
                _, first, last, event = design.endpoint(cell, port)
                if network not in event:
                    raise CheckError("%s.%s is clocked by %s, not %s" % (cell, port, event, network))
                if late is None or last > late[0]:
                    late = (last, cell)
                if early is None or first < early[0]:
                    early = (first, cell)
        except CheckError as error:
            results.problem(name, str(error))
            continue
        arrival = (figure["board_delay"] + figure["chip_output_max"] + figure["pio33_in_max"]
                   + late[0] + figure["slice_setup_max"])
        results.margin(name + " setup", figure["usb_period"] + clock_min - arrival,
                       "routed %.3f ns to %s, " % late + clocking)
        hold = (figure["board_delay"] + figure["chip_output_min"] + figure["pio33_in_min"]
                + early[0] - clock_max - figure["slice_hold_max"])
        results.margin(name + " hold", hold, "routed %.3f ns to %s, " % early + clocking)

    # Data from the chip, caught by the input register of its I/O cell
    for pin in USB_INPUTS:
        if not pin.startswith("usb_data"):
            continue
        name = "usb input %s" % pin
        try:
            iol = design.io_type(pin, "LVCMOS33") + "$IOL"
            cell = design.cell(iol, "SIOLOGIC")
            output = design.connection(iol, "INFF")
            if (cell["parameters"].get("FF.INREGMODE") != "FF" or output is None
                    or design.connection(iol, "CLK") != network):
                raise CheckError("%s has no input register on %s" % (iol, network))
            route = design.route_delay(iol, "PADDI")
            route += int(cell["parameters"].get("DELAY.DEL_VALUE", "0"), 2) * figure["delay_tap"]
            worst = None
            for register in sorted(design.registers_from(cell["connections"]["INFF"][0])):
                _, _, late, event = design.endpoint(*register)
                if network not in event:
                    raise CheckError("%s.%s takes the data on %s" % (register + (event,)))
                if worst is None or late > worst[0]:
                    worst = (late, "%s.%s" % register)
            if worst is None:
                raise CheckError("%s reaches no register" % output)
        except CheckError as error:
            results.problem(name, str(error))
            continue
        detail = "routed %.3f ns to %s, %s" % (route, iol, clocking)
        setup = (figure["usb_period"] + clock_min - figure["board_delay"] - figure["chip_output_max"]
                 - figure["pio33_in_max"] - route - figure["ireg_setup"])
        hold = (figure["board_delay"] + figure["chip_output_min"] + figure["pio33_in_min"] + route
                - clock_max - figure["ireg_hold"])
        results.margin(name + " setup", setup, detail)
        results.margin(name + " hold", hold, detail)
        results.margin(name + " register", figure["usb_period"] - figure["slice_setup_max"] - worst[0],
                       "%s arrives %.3f ns after usb_clk, %s" % (worst[1], worst[0], clocking))


def pll_phase(design, figure):
    """Phase of sdram_clk_shift behind sdram_clk, from the routed PLL."""
    cell = design.cell("clocks.main_pll", "EHXPLLL")

    def number(key):
        try:
            return int(cell["parameters"][key], 2)
        except (KeyError, ValueError):
            raise CheckError("clocks.main_pll has no readable %s" % key)

    vco = figure["osc_frequency"] * number("CLKFB_DIV") * number("CLKOP_DIV") / number("CLKI_DIV")
    step = 1000.0 / vco

    def phase(output):
        return (number(output + "_CPHASE") - number(output + "_DIV") + 1 + number(output + "_FPHASE") / 8.0) * step

    return phase("CLKOS3") - phase("CLKOS"), vco


def sdram(design, figure, results):
    name = "sdram"
    period = figure["sdram_period"]
    try:
        shift, vco = pll_phase(design, figure)
        clock_pin = design.cell("sdram_clk$tr_io$IOL", "SIOLOGIC")
        if "clocks.sdram_clk_shift" not in (design.connection("sdram_clk$tr_io$IOL", "CLK") or ""):
            raise CheckError("sdram_clk is not forwarded from sdram_clk_shift")
        if "ODDRX1" not in clock_pin["parameters"].get("MODE", ""):
            raise CheckError("sdram_clk does not leave through an ODDRX1F")
    except CheckError as error:
        results.problem(name, str(error))
        return

    # Device clock edge and command arrival after the sdram_clk edge
    edge_min = (shift - figure["pll_output_skew"] + figure["oddr_output_min"] + figure["pio33_out_min"]
                + figure["sdram_board_min"])
    edge_max = (shift + figure["pll_output_skew"] + figure["oddr_output_max"] + figure["pio33_out_max"]
                + figure["sdram_board_max"])
    data_min = figure["oreg_output"] + figure["pio33_out_min"] + figure["sdram_board_min"]
    data_max = figure["oreg_output"] + figure["pio33_out_max"] + figure["sdram_board_max"]
    detail = "clock shift %.3f ns from the routed PLL (VCO %.0f MHz)" % (shift, vco)
    results.margin("sdram write setup", edge_min - data_max - figure["sdram_setup"], detail)
    results.margin("sdram write hold", period + data_min - edge_max - figure["sdram_hold"], detail)
    read_latest = edge_max + figure["sdram_access"] + figure["sdram_board_max"] + figure["pio33_in_max"]
    read_earliest = edge_min + period + figure["sdram_output_hold"] + figure["sdram_board_min"] + figure["pio33_in_min"]
    results.margin("sdram read setup", 2 * period - figure["ireg_setup"] - read_latest, detail)
    results.margin("sdram read hold", read_earliest - 2 * period - figure["ireg_hold"], detail)

    # Every other SDRAM pin has its registers in its I/O cell
    pins = sorted(cell for cell, entry in design.cells.items()
                  if entry["type"] == "TRELLIS_IO" and cell.startswith("sdram") and cell != "sdram_clk$tr_io")
    if len(pins) < figure["sdram_pins"]:
        results.problem(name, "%d SDRAM pins in the routed design, %d expected" % (len(pins), figure["sdram_pins"]))
        return
    worst_out = worst_in = None
    try:
        for pin in pins:
            iol = pin + "$IOL"
            mode = design.cell(iol, "SIOLOGIC")["parameters"].get("MODE", "")
            if "clocks.sdram_clk" not in (design.connection(iol, "CLK") or ""):
                raise CheckError("%s is not clocked by sdram_clk" % iol)
            if "OREG" not in mode:
                raise CheckError("%s has no output register" % pin)
            for port in ("TXDATA0", "TSDATA0"):
                if design.connection(iol, port) in (None, "$PACKER_VCC_NET", "$PACKER_GND_NET"):
                    continue
                _, _, late, _ = design.endpoint(iol, port)
                setup = figure["tsreg_setup" if port == "TSDATA0" else "oreg_txdata_setup"]
                if worst_out is None or period - setup - late < worst_out[0]:
                    worst_out = (period - setup - late, "%s.%s" % (pin, port))
            if "IREG" in mode:
                for register in design.registers_from(design.connection(iol, "INFF")):
                    _, _, late, event = design.endpoint(*register)
                    if "clocks.sdram_clk" not in event:
                        raise CheckError("%s.%s takes read data on %s" % (register + (event,)))
                    margin = period - figure["slice_setup_max"] - late
                    if worst_in is None or margin < worst_in[0]:
                        worst_in = (margin, "%s.%s" % register)
        if worst_out is None or worst_in is None:
            raise CheckError("no routed path into an output register or out of an input register")
    except CheckError as error:
        results.problem(name, str(error))
        return
    results.margin("sdram output registers", worst_out[0], "worst at %s, %d pins" % (worst_out[1], len(pins)))
    results.margin("sdram input registers", worst_in[0], "worst at %s" % worst_in[1])


def mdio(design, results):
    """MDIO is not fitted. Its pins must stay constant, or they need a budget."""
    for side in ("left", "right"):
        name = "mdio %s" % side
        try:
            clock = design.cell("phy_mdc_%s$tr_io" % side, "TRELLIS_IO")
            data = design.cell("phy_mdio_%s$tr_io" % side, "TRELLIS_IO")
            driver = design.connection("phy_mdc_%s$tr_io" % side, "I")
            if driver not in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
                raise CheckError("MDC is driven by %s, so MDIO needs a timing budget" % driver)
            if data["parameters"].get("DIR") != "INPUT":
                raise CheckError("MDIO is driven, so it needs a timing budget")
            if design.registers_from("phy_mdio_%s$TRELLIS_IO_IN" % side):
                raise CheckError("MDIO is sampled, so it needs a timing budget")
        except CheckError as error:
            results.problem(name, str(error))
            continue
        results.passed += 1
        results.worst[("MDIO " + side, "not fitted")] = (None, "MDC constant, MDIO released")
        print("PASS %s: not fitted, MDC constant and MDIO released (%s)" % (name, clock["type"]))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Check routed I/O delays against the budgets.")
    parser.add_argument("--report", type=pathlib.Path, required=True,
                        help="nextpnr report with detailed net timings")
    parser.add_argument("--routed", type=pathlib.Path,
                        help="routed netlist, by default routed.json beside the report")
    parser.add_argument("--route-delays", type=pathlib.Path,
                        help="route delay dump of flow/route_delays.py, by default route_delays.json beside the report")
    parser.add_argument("--table", type=pathlib.Path, help="write the worst margins here as a table")
    parser.add_argument("--figures", type=pathlib.Path, default=DOCUMENT)
    parser.add_argument("--database", type=pathlib.Path, default=TRELLIS)
    options = parser.parse_args()
    routed = options.routed or options.report.parent / "routed.json"

    results = Results()
    try:
        figure = read_figures(options.figures)
        check_database(figure, options.database)
        design = Design(options.report, routed,
                        options.route_delays or options.report.parent / "route_delays.json")
        rgmii_receive(design, figure, results)
        rgmii_transmit(design, figure, results)
        usb_bridge(design, figure, results)
        sdram(design, figure, results)
        mdio(design, results)
    except CheckError as error:
        results.problem("io budget", str(error))
    except KeyError as error:
        results.problem("io budget", "figure %s missing from the document" % error)
    print("%d passed, %d failed" % (results.passed, results.failed))
    if options.table:
        results.table(options.table)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
