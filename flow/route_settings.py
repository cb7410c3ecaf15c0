#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_settings.py  Router settings written into the netlist
# ---------------------------------------------------------------------------

import argparse
import json
import sys

# nextpnr takes router2's weights only from the settings of the top module,
# so they are added to a copy of the synthesised netlist.
#
# router2 multiplies its present-congestion weight by currCongWeightMult
# after every iteration. The alternate weights start it at 5.0, so 0.05
# lets it fall to nothing within a few iterations and leaves the history
# cost alone. On the full design the overuse then hovered between about 20
# and 500 wires for over 1,000 iterations on four placements with the
# alternate multiplier of 0, and 0.05 routed the anchored placement of seed
# 1 in 346 iterations. A multiplier of 1.05 routed two seeds in about 250
# iterations but lost 10 MHz on core_clk and 29 MHz on tx_clk on one of
# them (record 2026-12-24-route-weight). With the drop counters in the
# design, 0.05 routed none of six seeds of 415c41d, which all grew again
# from a least overuse of 235 to 1,020 wires, and 1.0, which keeps the
# present-congestion weight at its starting value, routed two of twelve
# seeds of 415c41d and 1c67584 (record 2026-12-24-bottom-rows), so 1.0 is
# taken.
SETTINGS = {
    "router2/currCongWeightMult": "1.000000",
}


def main():
    parser = argparse.ArgumentParser(description="Add router settings to a nextpnr input netlist")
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
    tops[0].setdefault("settings", {}).update(SETTINGS)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("route_settings: " + ", ".join(f"{name} = {value}" for name, value in SETTINGS.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
