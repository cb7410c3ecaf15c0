#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_budget_cases.py  Cut-down routed runs for the I/O budget check
# ---------------------------------------------------------------------------

import argparse
import copy
import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent

# Fields that the check reads, the rest of each cell is left out to keep the
# cases small
PAD_PORTS = {"B", "O", "I", "T", "IOLDO", "IOLTO"}
LOGIC_PORTS = {"CLK", "DI", "INDD", "PADDI", "TXDATA0", "TXDATA1", "TSDATA0", "INFF", "IOLDO", "IOLTO"}
BUFFER_PORTS = {"CLKI", "CLKO"}
PLL_PORTS = {"CLKI", "CLKOP", "CLKFB"}
PARAMETERS = {"DIR", "DATAMUX_ODDR", "DATAMUX_OREG", "TRIMUX_TSREG", "MODE", "DELAY.DEL_VALUE",
              "OUTREG.OUTREGMODE", "TSREG.OUTREGMODE", "FF.INREGMODE"}
TIMED_PORTS = {"DI", "TXDATA0", "TXDATA1", "TSDATA0", "I", "T"}
ROUTED_PORTS = {"PADDI", "DI", "CLKI", "IOLDO", "IOLTO"}

PASSING_TAPS = 70
PASSING_OUTPUT = [3.4, 3.5]
PASSING_INPUT = 8.5
GENERAL_CLOCK_PS = 1000


# ===========================================================================
# Cut-down design
# ===========================================================================

def load(path):
    return json.loads(pathlib.Path(path).read_text())


def register_closure(cells, start):
    """Inputs reached from the start bits through LUTs, as the check walks
    them, up to the first clocked cell on each branch."""
    sinks = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks.setdefault(bit, []).append((name, port))
    reached, seen, queue = set(), set(start), list(start)
    while queue:
        bit = queue.pop()
        for name, port in sinks.get(bit, []):
            reached.add((name, port))
            cell = cells[name]
            if cell["type"] != "TRELLIS_COMB":
                continue
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output":
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append(out_bit)
    return reached


def cut_down(report, routed, delays):
    module = next(iter(routed["modules"].values()))
    cells = module["cells"]

    # Pads, their I/O logic, clock buffers and PLLs
    ports = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"):
            ports[name] = {"TRELLIS_IO": PAD_PORTS, "DCCA": BUFFER_PORTS, "EHXPLLL": PLL_PORTS}.get(kind, LOGIC_PORTS)

    # Everything the input tracing walks through
    start = []
    for name in sorted(ports):
        connections = cells[name]["connections"]
        start += [bit for bit in connections.get("O", []) + connections.get("INFF", []) if isinstance(bit, int)]
    reached = register_closure(cells, start)
    for name, port in reached:
        if cells[name]["type"] == "TRELLIS_COMB":
            ports[name] = set(cells[name]["connections"])
        else:
            ports.setdefault(name, set()).add(port)

    small = {}
    for name in sorted(ports):
        cell = cells[name]
        kept = [port for port, bits in cell["connections"].items() if bits and port in ports[name]]
        parameters = cell.get("parameters", {})
        if cell["type"] != "EHXPLLL":
            parameters = {key: value for key, value in parameters.items() if key in PARAMETERS}
        small[name] = {
            "type": cell["type"],
            "parameters": parameters,
            "attributes": {key: value for key, value in cell.get("attributes", {}).items() if key == "IO_TYPE"},
            "port_directions": {port: cell["port_directions"][port] for port in kept},
            "connections": {port: cell["connections"][port] for port in kept},
        }

    # First name of every kept bit, as the check names nets
    bits = {bit for cell in small.values() for values in cell["connections"].values()
            for bit in values if isinstance(bit, int)}
    named, netnames = set(), {}
    for name, entry in module["netnames"].items():
        first = [bit for bit in entry.get("bits", []) if isinstance(bit, int) and bit in bits and bit not in named]
        if first:
            named.update(first)
            netnames[name] = {"bits": entry["bits"]}

    timings = []
    for net in report["detailed_net_timings"]:
        endpoints = [endpoint for endpoint in net["endpoints"]
                     if (endpoint["cell"], endpoint["port"]) in reached
                     or (endpoint["cell"] in small and endpoint["port"] in TIMED_PORTS)]
        if endpoints:
            timings.append(dict(net, endpoints=endpoints, sources=[]))

    nets = {}
    for name, (driver, port, sinks) in delays["nets"].items():
        sinks = [sink for sink in sinks if sink[0] in small
                 and (sink[1] in ROUTED_PORTS or sink[1] == "CLK" and "INDD" in small[sink[0]]["connections"])]
        if sinks:
            nets[name] = [driver, port, sinks]

    return ({"fmax": report.get("fmax", {}), "critical_paths": [], "utilization": {},
             "detailed_net_timings": timings},
            {"modules": {"top": {"cells": small, "netnames": netnames}}},
            {"unit": delays["unit"], "nets": nets})


# ===========================================================================
# Edits
# ===========================================================================

def module_of(routed):
    return routed["modules"]["top"]


def net_bit(routed, name):
    return module_of(routed)["netnames"][name]["bits"][0]


def pad_of(routed, pin):
    bit = net_bit(routed, pin)
    return next(name for name, cell in module_of(routed)["cells"].items()
                if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit])


def new_net(routed, name):
    module = module_of(routed)
    bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))
    module["netnames"][name] = {"bits": [bit]}
    return bit


def endpoints_at(report, cell, port=None):
    return [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"]
            if endpoint["cell"] == cell and port in (None, endpoint["port"])]


def receive_pins(port):
    return ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]


def registers_from_pad(routed, pin):
    module = module_of(routed)
    bits = module["cells"][pad_of(routed, pin)]["connections"]["O"]
    return {name for name, _ in register_closure(module["cells"], bits)}


def clear_known_misses(report, routed):
    """Delay taps that centre the receive window, and the bridge paths that
    miss on the routed design cut to lengths that meet their budgets."""
    cells = module_of(routed)["cells"]
    for port in range(8):
        for pin in receive_pins(port):
            parameters = cells[pad_of(routed, pin) + "$IOL"]["parameters"]
            width = len(parameters["DELAY.DEL_VALUE"])
            parameters["DELAY.DEL_VALUE"] = format(PASSING_TAPS, "0%db" % width)

    for endpoint in endpoints_at(report, pad_of(routed, "usb_oe_n"), "I"):
        endpoint["delay"] = list(PASSING_OUTPUT)

    for pin in ("usb_rxf_n", "usb_txe_n"):
        for register in registers_from_pad(routed, pin):
            for endpoint in endpoints_at(report, register):
                endpoint["delay"] = [min(value, PASSING_INPUT) for value in endpoint["delay"]]


def usb_network(routed):
    """The DCCA that nextpnr put on the bridge PLL output, and its network."""
    cells = module_of(routed)["cells"]
    output = cells["clocks.usb_pll"]["connections"]["CLKOP"]
    buffer = next(name for name, cell in cells.items()
                  if cell["type"] == "DCCA" and cell["connections"]["CLKI"] == output)
    return buffer, list(cells[buffer]["connections"]["CLKO"])


def write(name, data):
    data = dict(data, generated_by="tests/cases/release/make_budget_cases.py")
    (HERE / name).write_text(json.dumps(data, sort_keys=True, separators=(",", ":")) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the I/O budget cases from a routed run.")
    parser.add_argument("--report", required=True, help="nextpnr report with detailed net timings")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--route-delays", required=True, help="route delay dump of flow/route_delays.py")
    options = parser.parse_args()

    report, routed, delays = cut_down(load(options.report), load(options.routed), load(options.route_delays))
    clear_known_misses(report, routed)
    write("budget_routed.json", routed)
    write("budget_passing_report.json", report)
    write("budget_route_delays.json", delays)

    # Bridge PLL feedback from the usb_clk network, the arrangement that the
    # passing case and the fault cases are built on
    buffer, network = usb_network(routed)
    routed_as_run = routed
    routed = copy.deepcopy(routed_as_run)
    module_of(routed)["cells"]["clocks.usb_pll"]["connections"]["CLKFB"] = network
    write("budget_feedback_routed.json", routed)

    # Bridge PLL without its feedback, and without the DCCA on its output
    faults = copy.deepcopy(routed_as_run)
    pll = module_of(faults)["cells"]["clocks.usb_pll"]
    del pll["connections"]["CLKFB"]
    del pll["port_directions"]["CLKFB"]
    write("budget_no_feedback_routed.json", faults)
    faults = copy.deepcopy(routed_as_run)
    del module_of(faults)["cells"][buffer]
    write("budget_no_buffer_routed.json", faults)

    # Report faults, each on a row of its own
    faults = copy.deepcopy(report)

    # The receive path of rgmii_rxd[5] missing
    iol = pad_of(routed, "rgmii_rxd[5]") + "$IOL"
    faults["detailed_net_timings"] = [net for net in faults["detailed_net_timings"]
                                      if not (net["driver"] == iol and net["port"] == "INDD")]

    # OE# from its fabric flip-flop, 2 ns later than the budget allows
    for endpoint in endpoints_at(faults, pad_of(routed, "usb_oe_n"), "I"):
        endpoint["delay"] = [value + 2.0 for value in PASSING_OUTPUT]

    # One SDRAM output register reached 10.5 ns after sdram_clk
    for endpoint in endpoints_at(faults, pad_of(routed, "sdram_addr[3]") + "$IOL", "TXDATA0"):
        endpoint["delay"] = [10.4, 10.5]

    # SIWU#'s output register reached 16.7 ns after usb_clk. The RD# and WR#
    # registers are also reached from the RXF# and TXE# pads, so a late
    # arrival there would fail those rows as well.
    for endpoint in endpoints_at(faults, pad_of(routed, "usb_siwu_n") + "$IOL", "TXDATA0"):
        endpoint["delay"] = [16.6, 16.7]
    # The register behind usb_data[1]'s input register clocked by core_clk
    cells = module_of(routed)["cells"]
    captured = cells[pad_of(routed, "usb_data[1]") + "$IOL"]["connections"]["INFF"]
    for name, port in register_closure(cells, captured):
        for endpoint in endpoints_at(faults, name, port):
            endpoint["event"] = "posedge $glbnet$clocks.core_clk"
    write("budget_faults_report.json", faults)

    # Netlist faults, each on a row of its own
    faults = copy.deepcopy(routed)
    fault_delays = copy.deepcopy(delays)
    cells = module_of(faults)["cells"]

    # Receive clock of port 2 on general routing, straight from its pad
    clock_pad = pad_of(faults, "rgmii_rxc[2]")
    sinks = []
    for pin in receive_pins(2):
        iol = pad_of(faults, pin) + "$IOL"
        cells[iol]["connections"]["CLK"] = list(cells[clock_pad]["connections"]["O"])
        sinks.append([iol, "CLK", GENERAL_CLOCK_PS])
    for net in fault_delays["nets"].values():
        net[2] = [sink for sink in net[2] if sink[:2] not in [entry[:2] for entry in sinks]]
        if net[:2] == [clock_pad, "O"]:
            net[2] += sinks

    # The DCCA of port 3 fed from the clock pad of port 4
    other_pad = cells[pad_of(faults, "rgmii_rxc[4]")]["connections"]["O"]
    buffer = cells[pad_of(faults, "rgmii_rxd[12]") + "$IOL"]["connections"]["CLK"]
    for cell in cells.values():
        if cell["type"] == "DCCA" and cell["connections"]["CLKO"] == buffer:
            cell["connections"]["CLKI"] = list(other_pad)

    # usb_data[3] without its input register
    iol = cells[pad_of(faults, "usb_data[3]") + "$IOL"]
    del iol["parameters"]["FF.INREGMODE"]
    del iol["connections"]["INFF"]
    del iol["port_directions"]["INFF"]

    # usb_data[6]'s input register feeding nothing
    cells[pad_of(faults, "usb_data[6]") + "$IOL"]["connections"]["INFF"] = [new_net(faults, "usb_data[6] held")]

    # The usb_data[5] package net on no pad
    cells[pad_of(faults, "usb_data[5]")]["connections"]["B"] = [new_net(faults, "usb_data[5] moved")]

    # MDC driven from a register
    cells[pad_of(faults, "phy_mdc_left")]["connections"]["I"] = [new_net(faults, "mdc_register_q")]
    write("budget_faults_routed.json", faults)
    write("budget_faults_route_delays.json", fault_delays)

if __name__ == "__main__":
    main()
