#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_budget_cases.py  Routed-run inputs for the I/O budget check
# ---------------------------------------------------------------------------

import copy
import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent

TX_CLOCK = "$glbnet$clocks.tx_clk"
USB_CLOCK = "$glbnet$clocks.usb_clk"
SDRAM_CLOCK = "$glbnet$clocks.sdram_clk"
SDRAM_SHIFT_CLOCK = "$glbnet$clocks.sdram_clk_shift"
RECEIVE_TAPS = 62


def receive_clock(port):
    return "$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port


class Run:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.timings = []
        self.bit = 100

    def net(self, name):
        if name not in self.netnames:
            self.bit += 1
            self.netnames[name] = {"bits": [self.bit]}
        return self.netnames[name]["bits"][0]

    def cell(self, name, kind, parameters, ports):
        standard = "LVCMOS25" if name.startswith("rgmii") else "LVCMOS33"
        self.cells[name] = {
            "type": kind,
            "attributes": {"IO_TYPE": standard} if kind == "TRELLIS_IO" else {},
            "parameters": parameters,
            "port_directions": {port: direction for port, (direction, _) in ports.items()},
            "connections": {port: [self.net(net)] if net else []
                            for port, (_, net) in ports.items()},
        }

    def timing(self, net, driver, port, event, endpoints):
        self.timings.append({
            "net": net, "driver": driver, "port": port, "event": event,
            "endpoints": [{"cell": cell, "port": sink, "event": sink_event, "delay": delay}
                          for cell, sink, sink_event, delay in endpoints],
        })

    def files(self):
        report = {"fmax": {}, "critical_paths": [], "utilization": {},
                  "detailed_net_timings": self.timings}
        routed = {"modules": {"top": {"cells": self.cells, "netnames": self.netnames}}}
        return report, routed


def passing_run():
    run = Run()

    # RGMII receive pins, each captured in its own I/O cell
    for port in range(8):
        pins = ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]
        for pin in pins:
            pad_net = pin + "$TRELLIS_IO_IN"
            run.cell(pin + "$tr_io", "TRELLIS_IO", {"DIR": "INPUT"},
                     {"O": ("output", None), "B": ("inout", pin)})
            run.cell(pin + "$tr_io$IOL", "IOLOGIC",
                     {"DELAY.DEL_VALUE": format(RECEIVE_TAPS, "032b")},
                     {"CLK": ("input", receive_clock(port)), "INDD": ("output", pad_net),
                      "DI": ("input", pad_net)})
            run.timing(pad_net, pin + "$tr_io$IOL", "INDD", "posedge " + receive_clock(port),
                       [(pin + "$tr_io$IOL", "DI", "posedge " + receive_clock(port), [0.6, 0.6])])

    # RGMII transmit pins, each from its own output register
    for port in range(8):
        pins = (["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)]
                + ["rgmii_tx_ctl[%d]" % port, "rgmii_txc[%d]" % port])
        for pin in pins:
            clock_pin = pin.startswith("rgmii_txc")
            first = "$PACKER_VCC_NET" if clock_pin else pin + "_rise"
            second = "$PACKER_GND_NET" if clock_pin else pin + "_fall"
            run.cell(pin + "$tr_io", "TRELLIS_IO", {"DIR": "OUTPUT", "DATAMUX_ODDR": "IOLDO"},
                     {"IOLDO": ("input", pin + "$TRELLIS_IO_OUT"), "B": ("inout", pin)})
            run.cell(pin + "$tr_io$IOL", "IOLOGIC", {"DELAY.DEL_VALUE": "0000000"},
                     {"CLK": ("input", TX_CLOCK), "TXDATA0": ("input", first),
                      "TXDATA1": ("input", second), "IOLDO": ("output", pin + "$TRELLIS_IO_OUT")})
            if not clock_pin:
                for net, sink in ((first, "TXDATA0"), (second, "TXDATA1")):
                    run.timing(net, net + "_TRELLIS_FF_Q", "Q", "posedge " + TX_CLOCK,
                               [(pin + "$tr_io$IOL", sink, "posedge " + TX_CLOCK, [2.9, 3.0])])

    # Bridge outputs from registers beside the pads, data enables included
    for pin in ["usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"] + ["usb_data[%d]" % b for b in range(8)]:
        data = pin.startswith("usb_data")
        ports = {"I": ("input", pin + "$TRELLIS_IO_OUT"), "B": ("inout", pin)}
        if data:
            ports["T"] = ("input", pin + "$enable")
            ports["O"] = ("output", pin + "$TRELLIS_IO_IN")
        run.cell(pin + "$tr_io", "TRELLIS_IO", {"DIR": "BIDIR" if data else "OUTPUT"}, ports)
        run.timing(pin + "$TRELLIS_IO_OUT", "host." + pin + "_register", "Q", "posedge " + USB_CLOCK,
                   [(pin + "$tr_io", "I", "<async>", [3.4, 3.5])])
        if data:
            run.timing(pin + "$enable", "host." + pin + "_enable", "Q", "posedge " + USB_CLOCK,
                       [(pin + "$tr_io", "T", "<async>", [3.0, 3.1])])

    # Bridge inputs, one through a LUT, the others straight to a register
    for pin in ["usb_rxf_n", "usb_txe_n"] + ["usb_data[%d]" % b for b in range(8)]:
        pad_net = pin + "$TRELLIS_IO_IN"
        register = "host." + pin + "_sample"
        if not pin.startswith("usb_data"):
            run.cell(pin + "$tr_io", "TRELLIS_IO", {"DIR": "INPUT"},
                     {"O": ("output", pad_net), "B": ("inout", pin)})
        if pin == "usb_txe_n":
            run.cell("host.txe_lut", "TRELLIS_COMB", {},
                     {"A": ("input", pad_net), "F": ("output", "host.txe_gated")})
            run.cell(register, "TRELLIS_FF", {}, {"DI": ("input", "host.txe_gated")})
            run.timing("host.txe_gated", "host.txe_lut", "F", "<async>",
                       [(register, "DI", "posedge " + USB_CLOCK, [2.0, 4.5])])
        else:
            run.cell(register, "TRELLIS_FF", {}, {"DI": ("input", pad_net)})
            run.timing(pad_net, pin + "$tr_io", "O", "<async>",
                       [(register, "DI", "posedge " + USB_CLOCK, [3.0, 3.0])])

    # SDRAM clock forwarded on the shifted PLL output, every other pin registered
    run.cell("clocks.main_pll", "EHXPLLL",
             {"CLKI_DIV": format(1, "032b"), "CLKFB_DIV": format(5, "032b"), "CLKOP_DIV": format(4, "032b"),
              "CLKOS_DIV": format(5, "032b"), "CLKOS_CPHASE": format(4, "032b"), "CLKOS_FPHASE": format(0, "032b"),
              "CLKOS3_DIV": format(5, "032b"), "CLKOS3_CPHASE": format(7, "032b"),
              "CLKOS3_FPHASE": format(0, "032b")}, {})
    run.cell("sdram_clk$tr_io", "TRELLIS_IO", {"DIR": "OUTPUT"}, {"B": ("inout", "sdram_clk")})
    run.cell("sdram_clk$tr_io$IOL", "SIOLOGIC", {"MODE": "IDDRX1_ODDRX1"},
             {"CLK": ("input", SDRAM_SHIFT_CLOCK)})
    for number in range(56):
        pin = "sdram_pin%d$tr_io" % number
        data = number < 32
        run.cell(pin, "TRELLIS_IO", {"DIR": "BIDIR" if data else "OUTPUT"}, {"B": ("inout", pin)})
        ports = {"CLK": ("input", SDRAM_CLOCK), "TXDATA0": ("input", pin + "_out")}
        if data:
            ports["INFF"] = ("output", pin + "_in")
        run.cell(pin + "$IOL", "SIOLOGIC", {"MODE": "IREG_OREG" if data else "OREG"}, ports)
        run.timing(pin + "_out", pin + "_out_register", "Q", "posedge " + SDRAM_CLOCK,
                   [(pin + "$IOL", "TXDATA0", "posedge " + SDRAM_CLOCK, [1.9, 2.0])])
        if data:
            run.cell(pin + "_read", "TRELLIS_FF", {}, {"M": ("input", pin + "_in")})
            run.timing(pin + "_in", pin + "$IOL", "INFF", "posedge " + SDRAM_CLOCK,
                       [(pin + "_read", "M", "posedge " + SDRAM_CLOCK, [1.4, 1.5])])

    # MDIO not fitted
    for side in ("left", "right"):
        run.cell("phy_mdc_%s$tr_io" % side, "TRELLIS_IO", {"DIR": "OUTPUT"},
                 {"I": ("input", "$PACKER_GND_NET"), "B": ("inout", "phy_mdc_" + side)})
        run.cell("phy_mdio_%s$tr_io" % side, "TRELLIS_IO", {"DIR": "INPUT"},
                 {"O": ("output", "phy_mdio_%s$TRELLIS_IO_IN" % side), "B": ("inout", "phy_mdio_" + side)})
    return run


def write(name, data):
    data = dict(data, generated_by="tests/cases/release/make_budget_cases.py")
    (HERE / name).write_text(json.dumps(data, sort_keys=True) + "\n")


def main():
    report, routed = passing_run().files()
    write("budget_routed.json", routed)
    write("budget_passing_report.json", report)

    # Route delays of the receive pins, 0.1 ns pad to IDDRX1F and 0.3 ns of
    # receive clock where it runs on general routing
    sinks = []
    for port in range(8):
        for pin in ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]:
            sinks.append([pin + "$tr_io$IOL", "DI", 100])
            sinks.append([pin + "$tr_io$IOL", "CLK", 300])
    write("budget_route_delays.json", {"unit": "ps", "nets": {"receive_pins": ["pads", "O", sinks]}})

    # The receive path of one data pin is missing from the report
    missing = copy.deepcopy(report)
    missing["detailed_net_timings"] = [net for net in missing["detailed_net_timings"]
                                       if net["net"] != "rgmii_rxd[5]$TRELLIS_IO_IN"]
    write("budget_missing_path_report.json", missing)

    # WR# leaves 1.2 ns later than its budget allows
    slow = copy.deepcopy(report)
    for net in slow["detailed_net_timings"]:
        if net["net"] == "usb_wr_n$TRELLIS_IO_OUT":
            net["endpoints"][0]["delay"] = [5.4, 5.5]
    write("budget_slow_output_report.json", slow)

    # One SDRAM output register reached 10.5 ns after sdram_clk
    late = copy.deepcopy(report)
    for net in late["detailed_net_timings"]:
        if net["net"] == "sdram_pin40$tr_io_out":
            net["endpoints"][0]["delay"] = [10.4, 10.5]
    write("budget_sdram_late_report.json", late)

    # Receive clock of port 2 moved to general routing
    general = copy.deepcopy(routed)
    cells = general["modules"]["top"]["cells"]
    netnames = general["modules"]["top"]["netnames"]
    netnames["rgmii_rxc[2]$TRELLIS_IO_IN"] = {"bits": [9999]}
    for name, cell in cells.items():
        if name.startswith(("rgmii_rxd[8]", "rgmii_rxd[9]", "rgmii_rxd[10]", "rgmii_rxd[11]",
                            "rgmii_rx_ctl[2]")) and cell["type"] == "IOLOGIC":
            cell["connections"]["CLK"] = [9999]
    write("budget_general_clock_routed.json", general)

    # RD# from the output register of its I/O cell, arriving 14 ns after usb_clk
    registered = copy.deepcopy(routed)
    netnames = registered["modules"]["top"]["netnames"]
    netnames["usb_rd_n_register_in"] = {"bits": [9997]}
    netnames[USB_CLOCK] = netnames.get(USB_CLOCK, {"bits": [9996]})
    registered["modules"]["top"]["cells"]["usb_rd_n$tr_io$IOL"] = {
        "type": "SIOLOGIC", "attributes": {}, "parameters": {"MODE": "OREG"},
        "port_directions": {"CLK": "input", "TXDATA0": "input"},
        "connections": {"CLK": netnames[USB_CLOCK]["bits"], "TXDATA0": [9997]}}
    write("budget_usb_register_routed.json", registered)
    register_report = copy.deepcopy(report)
    register_report["detailed_net_timings"].append({
        "net": "usb_rd_n_register_in", "driver": "host.rd_n_next", "port": "F", "event": "posedge " + USB_CLOCK,
        "endpoints": [{"cell": "usb_rd_n$tr_io$IOL", "port": "TXDATA0", "event": "posedge " + USB_CLOCK,
                       "delay": [13.9, 14.0]}]})
    write("budget_usb_register_report.json", register_report)
    late_register = copy.deepcopy(register_report)
    late_register["detailed_net_timings"][-1]["endpoints"][0]["delay"] = [16.6, 16.7]
    write("budget_usb_register_late_report.json", late_register)

    # MDC driven from a register
    driven = copy.deepcopy(routed)
    driven["modules"]["top"]["netnames"]["mdc_register_q"] = {"bits": [9998]}
    driven["modules"]["top"]["cells"]["phy_mdc_left$tr_io"]["connections"]["I"] = [9998]
    write("budget_mdc_driven_routed.json", driven)


if __name__ == "__main__":
    main()
