#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_settings.py  Router settings written into the netlist
# ---------------------------------------------------------------------------

import argparse
import json
import sys

# nextpnr takes router2's weights only from the settings of the top module,
# so they are added to a copy of the placed netlist, together with the
# timing_driven setting of the routing run alone.
#
# router2 adds currCongWeightMult to its present-congestion weight after
# every iteration, which starts at 5.0 with the alternate weights (router2.cc
# of the nextpnr source, read at commit 071bfd7). Earlier records took the
# setting for a factor. The figures stand as measured: 0.05 routed the
# anchored placement of seed 1 in 346 iterations before the drop counters,
# 1.05 routed two seeds in about 250 iterations (record
# 2026-12-24-route-weight), and with the drop counters 0.05 routed none of
# six seeds of 415c41d while 1.0 routed two of twelve of 415c41d and 1c67584
# (record 2026-12-24-bottom-rows), so 1.0 is taken. On 92532dc it routed
# none of seven (record 2026-12-24-transmit-enable).
#
# router2 routes an arc inside its net's box plus a margin of 3 tiles, and
# the lane band of the design is full from the top row to the bottom. With
# a margin of 8 the least overuse fell on all six placements of 92532dc
# routed both ways (1,626 to 3,631 wires against 2,428 to 4,019), though
# none converged (record 2026-12-24-two-process-route). nextpnr reads a
# setting of 0s and 1s alone as a bit vector, so no value may be one.
SETTINGS = {
    "router2/currCongWeightMult": "1.000000",
    "router2/bbMargin/x": "8",
    "router2/bbMargin/y": "8",
}


# nextpnr routes the global networks at the start of the routing run, one
# clock buffer (DCCA) after another in the order of its cell store, and a
# buffer with a load other than a clock pin can take only networks 0 to 7.
# A buffer that finds them taken is skipped without a message and its clock
# is routed on general wires. In the placement run the buffers that nextpnr
# inserts come first; read back from a placed netlist the store runs in
# descending order of cell name, and the eight receive clocks, which have
# only clock loads, took networks 2 to 9 before core_clk, tx_clk, sdram_clk
# and osc_clk, which were then routed on general wires (record
# 2026-12-24-lut-mapping). The buffers are therefore renamed so that those
# with other loads come first in that order. flow/check_timing.py fails a
# routed design with a clock buffer off the global networks.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK"),
              ("DCUA", "CH0_FF_RXI_CLK"), ("DCUA", "CH1_FF_RXI_CLK"), ("DCUA", "CH0_FF_TXI_CLK"),
              ("DCUA", "CH1_FF_TXI_CLK")}
BUFFER_PREFIX = "$route_dcca"


def order_clock_buffers(module):
    """Rename the DCCA cells so that descending name order puts the buffers with fabric loads first."""
    cells = module["cells"]
    buffers = [name for name, cell in cells.items() if cell.get("type") == "DCCA"]
    if any(name.startswith(BUFFER_PREFIX) for name in buffers):
        raise ValueError("clock buffers already renamed")
    users = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            for bit in bits:
                users.setdefault(bit, []).append((cell.get("type"), port))
    ranked = []
    for name in buffers:
        output = cells[name]["connections"].get("CLKO", [])
        loads = [user for bit in output for user in users.get(bit, [])]
        fabric = any(user not in CLOCK_PINS for user in loads)
        ranked.append((0 if fabric else 1, name))
    ranked.sort()
    renamed = {}
    for rank, (_, name) in enumerate(ranked):
        renamed[name] = f"{BUFFER_PREFIX}{99 - rank:02d}${name}"
    module["cells"] = {renamed.get(name, name): cell for name, cell in cells.items()}
    return [(renamed[name], fabric == 0) for fabric, name in ranked]


def main():
    parser = argparse.ArgumentParser(description="Add router settings to a nextpnr input netlist")
    parser.add_argument("--timing", choices=("on", "off"), required=True,
                        help="whether the router weighs arcs by their criticality")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"route_settings: FAIL, cannot read {args.netlist}: {error}")
        return 1

    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        print(f"route_settings: FAIL, {len(tops)} top modules in {args.netlist}")
        return 1
    settings = tops[0].get("settings")
    if not settings or "place" not in settings:
        print(f"route_settings: FAIL, {args.netlist} is not a placed design")
        return 1
    settings.update(SETTINGS)
    try:
        buffers = order_clock_buffers(tops[0])
    except (KeyError, ValueError) as error:
        print(f"route_settings: FAIL, clock buffers of {args.netlist}: {error}")
        return 1
    settings["timing_driven"] = format(1 if args.timing == "on" else 0, "032b")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("route_settings: " + ", ".join(f"{name} = {value}" for name, value in SETTINGS.items())
          + f", timing-driven routing {args.timing}")
    for name, fabric in buffers:
        print(f"route_settings: clock buffer {name}{' (fabric loads)' if fabric else ''}")
    if not buffers:
        print(f"route_settings: no clock buffer in {args.netlist}, none renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
